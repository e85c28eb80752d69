include = "signoff/dbc_top.limits.toml"
design = "design.json"

# Where the partition's timing views are read from; an early run of the top can take
# them from another build with -D die_port_views=FOLDER
[vars]
die_port_views = "build/dbc_die_port"

[files]
synth = "build/dbc_top/synth.v"
odb = "build/dbc_top/final.odb"
gds = "build/dbc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbc_top_shift.sdc"]

# Port budgets beyond the specification's functional ones: drivers and loads on every
# port, the same budgets in shift mode, and scan ports at a fifth of the period
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cp_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "die*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.188]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# Hardened partition, from its own build
[[macro]]
name = "dbc_die_port"
lef = "build/dbc_die_port/dbc_die_port.lef"
gds = "build/dbc_die_port/final.gds"
lib = { slow = "$die_port_views/dbc_die_port_slow.lib", typical = "$die_port_views/dbc_die_port_typ.lib", fast = "$die_port_views/dbc_die_port_fast.lib" }

# Scan and test control
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplanning; the RTL ties scan_out low"

[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "test_mode drives the clock gates' test enable and the reset bypass, and is low in functional operation"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flip-flops in every domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and distribution registers, so the pins reach the flip-flops directly and scan controls the resets"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "APB request level, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.apb_acknowledge"]
reason = "APB acknowledge level, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.top_match"]
reason = "core reset after its matching stage, seen by the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "held by the APB slave while its request is high, and used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.apb_rdata"]
reason = "read value held until the request falls, and taken by the APB slave only after the synchronized acknowledge"
