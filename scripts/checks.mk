# The project's own checks beside sign-off: the targets of each level's
# database, and flat timing of the top with its partitions. Included by the
# top Makefile and run from the repository root. Every input is a variable
# whose default is the routed level or its sign-off run.

CHECK_OPENROAD := openroad -no_init -exit -threads 2
, := ,

# Targets check

TARGETS_OUT ?= build/targets/final
TARGETS_DIE_ODB ?= build/dbc_die_port/final.odb
TARGETS_TOP_ODB ?= build/dbc_top/final.odb
TARGETS_DIE_CHAINS ?= build/dbc_die_port/chains.txt
TARGETS_TOP_CHAINS ?= build/dbc_top/chains.txt
TARGETS_DIE_SPEF ?= build/signoff/dbc_die_port/parasitics
TARGETS_TOP_SPEF ?= build/signoff/dbc_top/parasitics
TARGETS_CORNERS ?= slow fast

.PHONY: check-targets check-targets-selftest
check-targets:
	@status=0; \
	$(DIE_ENV) scripts/check_targets.sh $(TARGETS_OUT) dbc_die_port $(TARGETS_DIE_ODB) M6 \
	  "$(TARGETS_DIE_CHAINS)" "$(TARGETS_DIE_SPEF)" "$(TARGETS_CORNERS)" || status=1; \
	$(TOP_ENV) scripts/check_targets.sh $(TARGETS_OUT) dbc_top $(TARGETS_TOP_ODB) M7 \
	  "$(TARGETS_TOP_CHAINS)" "$(TARGETS_TOP_SPEF)" "$(TARGETS_CORNERS)" || status=1; \
	if [ $$status -eq 0 ]; then echo "check-targets: PASS"; else echo "check-targets: FAIL"; fi; \
	exit $$status

# Each bad input must fail the check that it was made for, with the line
# that names it
SELFTEST := build/targets/selftest
TARGETS_SELFTEST_STITCHED ?= build/dbc_die_port/stitch.odb
TARGETS_SELFTEST_UNSTITCHED ?= build/dbc_die_port/scan.odb
TARGETS_SELFTEST_TOP ?= build/dbc_top/place.odb
TARGETS_SELFTEST_PLACED ?= build/dbc_die_port/place.odb
TARGETS_SELFTEST_CTS ?= build/dbc_die_port/cts.odb

# Runs a check on a bad input; passes when the check fails with every
# expected line. Arguments: case name, log, expected lines (| separated), command.
expect_failure = if $(4) > $(2) 2>&1; then \
	  echo "selftest: FAIL  $(1): the bad input passed ($(2))"; false; \
	else \
	  missing=0; expected='$(3)'; IFS='|'; for line in $$expected; do \
	    grep -qF -- "$$line" $(2) || { echo "    missing: $$line"; missing=1; }; \
	  done; unset IFS; \
	  if [ $$missing -eq 0 ]; then echo "selftest: pass  $(1): the check failed as expected"; \
	  else echo "selftest: FAIL  $(1): the check failed for another reason ($(2))"; false; fi; \
	fi

check-targets-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@status=0; \
	env DBC_INPUT=$(TARGETS_SELFTEST_STITCHED) DBC_OUTPUT=$(SELFTEST)/bad_targets.odb \
	  $(CHECK_OPENROAD) scripts/break_targets.tcl > $(SELFTEST)/break_targets.log 2>&1 || status=1; \
	$(call expect_failure,joined chains and SLVT cells,$(SELFTEST)/bad_targets.log,FAIL  SLVT at most 32%|FAIL  chains at most 500|FAIL  each chain within one clock domain|FAIL  no chain ends on a synchronizer,env DBC_LEVEL=dbc_die_port DBC_INPUT=$(SELFTEST)/bad_targets.odb $(CHECK_OPENROAD) scripts/check_targets.tcl) || status=1; \
	$(call expect_failure,unstitched chains,$(SELFTEST)/unstitched.log,FAIL  every scan flip-flop on exactly one chain|FAIL  chains at most 500,env DBC_LEVEL=dbc_die_port DBC_INPUT=$(TARGETS_SELFTEST_UNSTITCHED) $(CHECK_OPENROAD) scripts/check_targets.tcl) || status=1; \
	env DBC_INPUT=$(TARGETS_SELFTEST_TOP) DBC_OUTPUT=$(SELFTEST)/bad_keepout.odb \
	  $(CHECK_OPENROAD) scripts/break_keepout.tcl > $(SELFTEST)/break_keepout.log 2>&1 || status=1; \
	$(call expect_failure,route in the keep-out,$(SELFTEST)/bad_keepout.log,FAIL  no strap or route on M1 to M7 in the keep-out,env DBC_LEVEL=dbc_top DBC_INPUT=$(SELFTEST)/bad_keepout.odb DBC_MAX_LAYER=M7 $(CHECK_OPENROAD) scripts/check_floorplan.tcl) || status=1; \
	env DBC_INPUT=$(TARGETS_SELFTEST_TOP) DBC_OUTPUT=$(SELFTEST)/bad_spine.odb \
	  $(CHECK_OPENROAD) scripts/break_spine.tcl > $(SELFTEST)/break_spine.log 2>&1 || status=1; \
	$(call expect_failure,row and cell in the spine,$(SELFTEST)/bad_spine.log,FAIL  rows in the spine only in the repeater islands|FAIL  spine cells only buffers or taps or fill in the islands,env DBC_LEVEL=dbc_top DBC_INPUT=$(SELFTEST)/bad_spine.odb DBC_MAX_LAYER=M7 $(CHECK_OPENROAD) scripts/check_floorplan.tcl) || status=1; \
	$(call expect_failure,no clock tree,$(SELFTEST)/no_tree.log,FAIL  clock tree built,$(DIE_ENV) DBC_LEVEL=dbc_die_port DBC_INPUT=$(TARGETS_SELFTEST_PLACED) DBC_CORNER=slow DBC_SPEF= $(CHECK_OPENROAD) scripts/check_port_clocks.tcl) || status=1; \
	env DBC_INPUT=$(TARGETS_SELFTEST_CTS) DBC_OUTPUT=$(SELFTEST)/bad_clocks.odb \
	  $(CHECK_OPENROAD) scripts/break_port_clocks.tcl > $(SELFTEST)/break_port_clocks.log 2>&1 || status=1; \
	$(call expect_failure,unclocked and delayed port registers,$(SELFTEST)/bad_clocks.log,FAIL  every port register reached by exactly one clock|u_die_tx.die_tx_valid,$(DIE_ENV) DBC_LEVEL=dbc_die_port DBC_INPUT=$(SELFTEST)/bad_clocks.odb DBC_CORNER=slow DBC_SPEF= $(CHECK_OPENROAD) scripts/check_port_clocks.tcl) || status=1; \
	grep -h "insertion_max_ps" $(SELFTEST)/bad_clocks.log | sed 's/^/    /'; \
	env DBC_INPUT=$(TARGETS_SELFTEST_TOP) DBC_OUTPUT=$(SELFTEST)/bad_pin_grid.odb \
	  $(CHECK_OPENROAD) scripts/break_pin_grid.tcl > $(SELFTEST)/break_pin_grid.log 2>&1 || status=1; \
	$(call expect_failure,macro off the M4 tracks,$(SELFTEST)/bad_pin_grid.log,FAIL  macro pins on the routing tracks|208 of,env DBC_INPUT=$(SELFTEST)/bad_pin_grid.odb $(CHECK_OPENROAD) scripts/check_pin_grid.tcl) || status=1; \
	env DBC_LEVEL=dbc_top DBC_INPUT=$(DIE_PINS_TOP_ODB) DBC_OUTPUT=$(SELFTEST)/bad_die_port_buffers.odb \
	  $(CHECK_OPENROAD) scripts/break_die_port_pins.tcl > $(SELFTEST)/break_die_port_buffers.log 2>&1 || status=1; \
	$(call expect_failure,die port without its buffer and die port with a second load,$(SELFTEST)/bad_die_port_buffers.log,FAIL  die0_tx_valid: wired straight to u_die_port0/die_tx_valid|FAIL  die1_rx_valid: 2 instance pins,env DBC_TOP_ODB=$(SELFTEST)/bad_die_port_buffers.odb DBC_DIE_ODB=$(DIE_PINS_DIE_ODB) DBC_ROUTED=$(DIE_PINS_ROUTED) $(CHECK_OPENROAD) scripts/check_die_port_pins.tcl) || status=1; \
	env DBC_LEVEL=dbc_die_port DBC_INPUT=$(DIE_PINS_DIE_ODB) DBC_OUTPUT=$(SELFTEST)/bad_port_buffer.odb \
	  $(CHECK_OPENROAD) scripts/break_die_port_pins.tcl > $(SELFTEST)/break_port_buffer.log 2>&1 || status=1; \
	$(call expect_failure,partition die input with a second load,$(SELFTEST)/bad_port_buffer.log,FAIL  partition input die_rx_valid meets 2 instance pins,env DBC_TOP_ODB=$(DIE_PINS_TOP_ODB) DBC_DIE_ODB=$(SELFTEST)/bad_port_buffer.odb DBC_ROUTED=$(DIE_PINS_ROUTED) $(CHECK_OPENROAD) scripts/check_die_port_pins.tcl) || status=1; \
	if [ $$status -eq 0 ]; then echo "check-targets-selftest: PASS"; else echo "check-targets-selftest: FAIL"; fi; \
	exit $$status

# Die port pins: stands in for sign-off's port_buffers and parasitics items
# on the top's die ports (pending rows dbc_top:electrical:port_buffers and
# dbc_top:parasitics)
DIE_PINS_TOP_ODB ?= build/dbc_top/final.odb
DIE_PINS_DIE_ODB ?= build/dbc_die_port/final.odb
# 0 for a top database before detailed routing
DIE_PINS_ROUTED ?= 1

.PHONY: check-die-port-pins
check-die-port-pins:
	@env DBC_TOP_ODB=$(DIE_PINS_TOP_ODB) DBC_DIE_ODB=$(DIE_PINS_DIE_ODB) DBC_ROUTED=$(DIE_PINS_ROUTED) $(CHECK_OPENROAD) scripts/check_die_port_pins.tcl

# Flat timing

FLAT_OUT ?= build/flat/final
FLAT_TOP_NETLIST ?= build/signoff/dbc_top/layout/final.v
FLAT_PARTITION_NETLIST ?= build/signoff/dbc_die_port/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/dbc_top/parasitics
FLAT_PARTITION_SPEF ?= build/signoff/dbc_die_port/parasitics
FLAT_CLOCK_TREE_BUILT ?= 1
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typical fast

.PHONY: flat-timing flat-timing-placed flat-timing-selftest
# The die-port pin check on the two levels' final databases must pass first.
# It also lists die ports joined to their partition pins by abutment; the
# revised floorplan buffers every die port, so that list comes out empty,
# and flat timing then requires every driver to be annotated in full
flat-timing:
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/abutted_ports.txt
	@env DBC_TOP_ODB=$(DIE_PINS_TOP_ODB) DBC_DIE_ODB=$(DIE_PINS_DIE_ODB) DBC_ABUTTED_LIST=$(FLAT_OUT)/abutted_ports.txt \
	  $(CHECK_OPENROAD) scripts/check_die_port_pins.tcl > $(FLAT_OUT)/die_port_pins.log 2>&1 || \
	  { echo "flat-timing: FAIL, the die-port pin check failed (see $(FLAT_OUT)/die_port_pins.log)"; exit 1; }
	@scripts/flat_timing.sh $(FLAT_OUT) $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
	  $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $(FLAT_CLOCK_TREE_BUILT) "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	  $(FLAT_OUT)/abutted_ports.txt && \
	  echo "flat-timing: PASS" || { echo "flat-timing: FAIL"; exit 1; }

# Before the levels are routed: netlists and parasitics estimated from the
# placed databases, with ideal clocks. Clock nets have no estimate, so this
# run fails on them by design and is read for its slack only.
PLACED := build/flat/placed
flat-timing-placed:
	@mkdir -p $(PLACED)/dbc_die_port $(PLACED)/dbc_top
	@for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) process=SS ;; fast) process=FF ;; *) process=TT ;; esac; \
	  $(DIE_ENV) DBC_CORNERS=$$corner DBC_INPUT=$(DIE)/place.odb DBC_SDC=constraints/dbc_die_port_func.sdc \
	    DBC_NETLIST=$(PLACED)/dbc_die_port/final.v DBC_SPEF=$(PLACED)/dbc_die_port/$$process.spef \
	    $(CHECK_OPENROAD) scripts/flat_estimate.tcl > $(PLACED)/dbc_die_port/$$corner.log 2>&1 || exit 1; \
	  $(TOP_ENV) DBC_CORNERS=$$corner DBC_INPUT=$(TOP)/place.odb DBC_SDC=constraints/dbc_top_func.sdc \
	    DBC_NETLIST=$(PLACED)/dbc_top/final.v DBC_SPEF=$(PLACED)/dbc_top/$$process.spef \
	    $(CHECK_OPENROAD) scripts/flat_estimate.tcl > $(PLACED)/dbc_top/$$corner.log 2>&1 || exit 1; \
	done
	@scripts/flat_timing.sh $(PLACED)/timing $(PLACED)/dbc_top/final.v $(PLACED)/dbc_die_port/final.v \
	  $(PLACED)/dbc_top $(PLACED)/dbc_die_port 0 "$(FLAT_MODES)" "$(FLAT_CORNERS)" || true

# Bad inputs, each in one flat session (func, slow): a missing partition
# SPEF, a partition SPEF cut after its first net, an empty list of abutted
# die ports, a clock of 300 ps, a slew limit of 100 ps, shift mode with
# the clock gates' SE pins left at 1 (their registers then have no clock
# arrival in OpenSTA), and a top SPEF without the net from one die input's
# port buffer to its partition pin.
# The empty list was a bad input only on the abutted floorplan; on the
# revised one no die port is abutted, the case no longer fails, and it stays
# in as a listed miss. The cut die-port net is the bad input that the
# revised floorplan gives the same part of the check: a driver whose loads
# lie in the partition, annotated, and whose top wire is not.
FLAT_SELFTEST := build/flat/selftest
flat_session = env DBC_SCOPE=flat DBC_MODE=func DBC_CORNER=slow DBC_PLATFORM=build/platform/asap7 \
  DBC_TOP_NETLIST=$(FLAT_TOP_NETLIST) DBC_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  DBC_TOP_SPEF=$(FLAT_TOP_SPEF)/SS.spef DBC_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) DBC_REPORTS=$(FLAT_SELFTEST)

flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(FLAT_PARTITION_SPEF)/SS.spef > $(FLAT_SELFTEST)/one_net.spef
	@: > $(FLAT_SELFTEST)/no_abutted.txt
	@net=$$(sed -n 's/.*\.Y(\(die_port_net_[A-Za-z0-9_]*\)).*/\1/p' $(FLAT_TOP_NETLIST) | head -1); \
	  id=$$(awk -v net="$$net" '$$2 == net { print $$1; exit }' $(FLAT_TOP_SPEF)/SS.spef); \
	  if [ -z "$$net" ] || [ -z "$$id" ]; then echo "flat-timing-selftest: FAIL, no die-port input net to cut"; exit 1; fi; \
	  awk -v head="*D_NET $$id " 'index($$0, head) == 1 { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	    $(FLAT_TOP_SPEF)/SS.spef > $(FLAT_SELFTEST)/cut_die_net.spef; \
	  echo "$$net" > $(FLAT_SELFTEST)/cut_die_net.txt; \
	  if cmp -s $(FLAT_TOP_SPEF)/SS.spef $(FLAT_SELFTEST)/cut_die_net.spef; then echo "flat-timing-selftest: FAIL, $$net not cut"; exit 1; fi
	@printf '%s\n' '# Self-test only: func mode at a 300 ps clock' 'set_case_analysis 0 [get_ports scan_en]' \
	  'set_case_analysis 0 [get_ports test_mode]' 'set mode_clk_period 300' 'source constraints/dbc_top.sdc' \
	  > $(FLAT_SELFTEST)/tight_func.sdc
	@printf '%s\n' '# Self-test only: func mode with a slew limit of 100 ps on every pin' \
	  'source constraints/dbc_top_func.sdc' 'set_max_transition 100 [current_design]' \
	  > $(FLAT_SELFTEST)/slew_func.sdc
	@status=0; \
	$(call expect_failure,missing partition SPEF,$(FLAT_SELFTEST)/missing.log,flat_timing: FAIL$(,) missing file,$(flat_session) DBC_PARTITION_SPEF=$(FLAT_SELFTEST)/absent.spef sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,partition SPEF cut after one net,$(FLAT_SELFTEST)/one_net.log,unannotated drivers with loads,$(flat_session) DBC_PARTITION_SPEF=$(FLAT_SELFTEST)/one_net.spef sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,no abutted die ports listed,$(FLAT_SELFTEST)/no_abutted.log,off the abutted die ports,$(flat_session) DBC_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)/SS.spef DBC_ABUTTED_NETS=$(FLAT_SELFTEST)/no_abutted.txt sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,clock of 300 ps,$(FLAT_SELFTEST)/tight.log,flat_timing: miss$(,) negative slack,$(flat_session) DBC_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)/SS.spef DBC_SDC=$(FLAT_SELFTEST)/tight_func.sdc sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,slew limit of 100 ps,$(FLAT_SELFTEST)/slew.log,pins over their slew limit,$(flat_session) DBC_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)/SS.spef DBC_SDC=$(FLAT_SELFTEST)/slew_func.sdc sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,shift mode with SE of the clock gates held at 1,$(FLAT_SELFTEST)/icg_se.log,without a clock arrival,$(flat_session) DBC_MODE=shift DBC_KEEP_ICG_SE=1 DBC_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)/SS.spef sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	$(call expect_failure,die-port net cut from the top SPEF,$(FLAT_SELFTEST)/cut_die_net.log,off the abutted die ports,$(flat_session) DBC_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)/SS.spef DBC_TOP_SPEF=$(FLAT_SELFTEST)/cut_die_net.spef DBC_ABUTTED_NETS=$(FLAT_SELFTEST)/no_abutted.txt sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl) || status=1; \
	if [ $$status -eq 0 ]; then echo "flat-timing-selftest: PASS"; else echo "flat-timing-selftest: FAIL"; fi; \
	exit $$status


# Static drop across the levels: the partition's and the top's worst drops
# add on each rail, against the specification's 2% a rail

DROP_SUM_REPORTS ?= build/signoff/dbc_die_port/report.json build/signoff/dbc_top/report.json
DROP_SUM_LIMIT := 2.0
DROP_SUM_SELFTEST := build/selftest/drop_sum

.PHONY: check-drop-sum check-drop-sum-selftest
check-drop-sum:
	@python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(DROP_SUM_REPORTS)

# The copies within the limit must pass, and each bad copy must fail with
# the line that names its fault
check-drop-sum-selftest:
	@rm -rf $(DROP_SUM_SELFTEST) && mkdir -p $(DROP_SUM_SELFTEST)
	@python3 scripts/break_drop_reports.py $(DROP_SUM_REPORTS) $(DROP_SUM_SELFTEST)
	@status=0; \
	if python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(foreach level,dbc_die_port dbc_top,$(DROP_SUM_SELFTEST)/good/$(level).json) \
	    > $(DROP_SUM_SELFTEST)/good.log 2>&1 && grep -q "check_drop_sum: PASS" $(DROP_SUM_SELFTEST)/good.log; then \
	  echo "selftest: pass  drops within the limit: the check passed"; \
	else \
	  echo "selftest: FAIL  drops within the limit: the check failed ($(DROP_SUM_SELFTEST)/good.log)"; status=1; \
	fi; \
	$(call expect_failure,partition VSS drop raised,$(DROP_SUM_SELFTEST)/raised.log,check_drop_sum: FAIL  VSS 2.0700 %,python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(foreach level,dbc_die_port dbc_top,$(DROP_SUM_SELFTEST)/raised/$(level).json)) || status=1; \
	$(call expect_failure,top ir check missing,$(DROP_SUM_SELFTEST)/no_ir.log,dbc_top.json has no ir check,python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(foreach level,dbc_die_port dbc_top,$(DROP_SUM_SELFTEST)/no_ir/$(level).json)) || status=1; \
	$(call expect_failure,top VSS item missing,$(DROP_SUM_SELFTEST)/no_rail.log,has no drop/VSS item,python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(foreach level,dbc_die_port dbc_top,$(DROP_SUM_SELFTEST)/no_rail/$(level).json)) || status=1; \
	$(call expect_failure,partition VDD drop unparsable,$(DROP_SUM_SELFTEST)/unparsable.log,read a drop from drop/VDD,python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(foreach level,dbc_die_port dbc_top,$(DROP_SUM_SELFTEST)/unparsable/$(level).json)) || status=1; \
	$(call expect_failure,top report missing,$(DROP_SUM_SELFTEST)/missing.log,No such file or directory,python3 scripts/check_drop_sum.py --limit $(DROP_SUM_LIMIT) $(DROP_SUM_SELFTEST)/good/dbc_die_port.json $(DROP_SUM_SELFTEST)/absent.json) || status=1; \
	if [ $$status -eq 0 ]; then echo "check-drop-sum-selftest: PASS"; else echo "check-drop-sum-selftest: FAIL"; fi; \
	exit $$status
