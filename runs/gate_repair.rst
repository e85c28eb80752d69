Dispatch gate, ready reset, macro checks: repair and new layout
==============================================================

One RTL repair, one constraint change and one new layout of both levels,
after release 1.0. The layout was built from an empty build folder on a new
machine, with the commits named below.

Causes and fixes
----------------

Dispatch gate (commit e4cbea7). The gate compared a die's acknowledgment
with a draw's version by the sign of the 16-bit difference. Two cases put
the two more than 32,767 apart. A die disabled with its stream incomplete
(acknowledgment 0, ``L[0]`` = 10) read as past a draw's version 33,010, and
the draw was granted 5 edges after acceptance. Draws for an enabled die that
waited in the epoch table behind a disabled die's draws read as not yet
acknowledged once the die had moved 34,000 versions on, and were granted
only when its traffic stopped. The stamp now records with each draw, per
die, whether the draw's version was stamped for the die. A draw stamped
after a die's disable waits for it up to ``L[N]``, exactly. For the others
the gate counts, per die, the waiting draws and the oldest of them that the
die has acknowledged, taking all of them whenever the acknowledgment
reaches the newest one's version, so the comparison by sign is made only
for versions less than 10,540 apart (specification, Protocol rules).

Port readies (commit e4cbea7). ``cp_wr_ready`` and ``cp_draw_ready`` were
reset with the core, so a write and a draw were accepted at edge F + 4 into
registers that took their reset values at that edge. They now take a reset
from the distribution stage ANDed with the matching stage, which falls one
edge before the core's and rises with it.

Macro checks (commit f15d033). ``set_timing_derate -cell_delay`` on the
typical-only SRAM views changed their delays but not their own setup and
hold checks: a 50 ps hold check stayed 50 ps. Both SDCs now add
``-cell_check`` with early and late factors of 1.10, so the check is 55 ps.
In OpenSTA on a flip-flop into ``fakeregfile_64x64/wen_in``:

.. code-block:: text

   derate                       library hold time   library setup time
   none                         50.00               50.00
   -cell_delay 0.90 / 1.10      50.00               50.00
   and -cell_check 1.10 / 1.10  55.00               55.00

Flat timing read the top's SDC alone, which names only the register files,
so it now gives the partitions' replay buffer macros the partition's
derates too.

APB slave coverage (commit aea5efc). The exclusion of the RESPOND state's
``if (apb_psel && apb_penable)`` branch said that the state always ends at
the next ``pclk`` edge. A master that ``presetn`` resets drops its access
at once, while the slave enters reset two edges later, so the slave stays
in RESPOND with ``apb_psel`` low. The ``apb_reset`` run now drives that,
with ``presetn`` low for 2, 3 and 6 cycles after a write, a read and an
unmapped access, and the exclusion is gone. Without the new case the
branch is listed in the coverage report's uncovered lines (219 of 220
branches); the coverage bar of 90% still passes then, so coverage alone
would not have failed. The case also showed a one-cycle ``presetn`` leave
the old response standing, so the next access ended at once with it and
was never performed; the documents now give ``presetn`` a width of at least
two ``pclk`` cycles.

Tests
-----

Every case below was run on the RTL before and after the repair (Verilator,
the bench of commits aea5efc and 59028f3).

.. list-table::
   :header-rows: 1
   :widths: 28 8 40 24

   * - case
     - depth
     - before the repair
     - after
   * - ``gate``, disabled die stalls
     - 5
     - draw 4450 (version 33010, dies 0011) granted at edge 33505 before die
       0 acknowledged 10
     - pass
   * - same
     - 2
     - the same, granted at edge 50014
     - pass (``make bench-gate-depth``)
   * - ``gate``, long wait
     - 5
     - 6 draws not granted 66 edges after die 0 acknowledged, die 1 at
       version 34076; granted 1,998 edges late
     - pass
   * - same
     - 2
     - granted 2,998 edges late
     - pass
   * - ``gate``, each die disabled at ``L[N]`` = 511 to 2047
     - 5 and 2
     - not run before the repair (added for a mutant, below)
     - pass
   * - ``core_reset``, readies from F + 4, four phases of ``rst_n``
     - 5
     - write and draw ready high at edge F + 4 at every phase
     - pass
   * - ``apb_reset``, reset while a response is held
     - 5
     - pass (the RTL did not change)
     - pass

The sign-off bench allows 12 runs, so the three gate cases share the
``gate`` run (73,595 edges, about 5 s in sign-off), and ``apb_read_reset``
became part of ``apb_access``. The readies' check applies to every core
reset of every run; on the old RTL ``nak`` and ``apb_access`` failed on it
too.

Mutants. The top's mutant check on the repaired RTL with the first new
bench kept one new survivor, ``u_stamp.last_die_version[24]`` stuck at 0
(bit 8 of die 1's ``L[N]``): with the repair, ``L[N]`` is compared only for
equality, and no run disabled die 1. The third gate case disables each die
in turn at an ``L[N]`` with bits 0 to 8 set and kills it (``draws not
granted 18 edges after die 1 acknowledged 1023``). It cannot catch bits 11
to 15 of ``L[N]`` stuck at 0, since every ``L[N]`` it uses is below 2048.
The other survivors of that sample (3, 16, 28 and 100) are those of release
1.0, which no top pin reaches.

Layout
------

The machine was new and the build folder empty, so both levels were built
from nothing. The partition's stages ran once, with the constraints of
commit f15d033 (its RTL did not change), in 40 minutes. A sign-off of it
beside the top's flow, not recorded, read the same figures as the recorded
runs below.

``top-route-25`` (RTL of commit e4cbea7, top flow of release 1.0) took 42
minutes from synthesis to GDS: global route setup +6.9 ps and hold +5.2 ps
(flow SDC), detailed route 13 minutes, the ECO's first round 0 router
violations, its second no miss. ``make signoff`` of commit 59028f3 on it:
``die-signoff-13`` SIGNOFF PASS, 28 checks, and ``top-signoff-20`` SIGNOFF
FAIL, 27 checks, failing on routing and clocks. The run was stopped before
the project's checks.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.049178 ns (at most 0.04715), u_ingest.input_addr[7]$_DFF_P_/CLK at 0.5208, mean 0.4716; 3 of 365 port registers over
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: part_clk_trunk and spine_delta[253] at 76.084 97.728 um

Port skew. The three late registers, ``u_ingest.input_addr[7]``, ``[10]``
and ``[11]``, hang on two leaf buffers of ``clkbuf_5_24__f_clk_regs``. That
buffer stood at x = 58.1 um, east of the east ingest FIFO stack (x 47.6 to
56.0 um), and all six of its leaf buffers west of it (x 37.9 to 42.8 um),
so its net crossed the stack. The balance stage moves such a buffer to its
sinks, but the tree's dummy load ``clkload12`` stood beside the driver and
counted as a sink east of the stack. Commit 28d0ca8 leaves the dummy loads
out of the sinks and moves them with their driver. Every other port
register lay within 19 ps of the mean.

Spacing. ``spine_delta[253]`` ran on M4 at y = 97.692 um, 0.048 um from the
0.072 um wide trunk at y = 97.788 um, where the trunk's rule asks 0.072 um.
The router had reported no violation. Commit 28d0ca8 adds stage
``space-top`` after the ECO: every signal net with a wire closer to a trunk
wire than the rule's spacing gets a rule with that spacing and is routed
again, and the stage fails if one is still too close. On ``top-route-25``'s
ECO database it found exactly the net that sign-off had reported::

   trunk_space: spine_delta\[253\] 0.048 um from the trunk on M4 at 71.169 97.680 um

``top-route-26`` (flow of commit 28d0ca8) ran again from the balance
stage, which now moved five buffers, ``clkbuf_5_24__f_clk_regs`` among
them. Global route 2.7 minutes, detailed route 11.8 minutes. The ECO's first
round read hold -9.6 ps (the macros' larger checks) and setup +1.6 ps (flow
SDC), added 23 cells, among them 11 hold buffers on register-file inputs
and one on a scan input, stopped once on DRT-1231 and routed again, and ended with 60
router violations on 25 nets. Its second round routed those 25 nets and one
new hold buffer's again and ended with 0. ``space-top`` found no net too
close to the trunk and left the database unchanged.

``make signoff`` of commit 03f1f33 on it (the flow stages all up to date):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0 (``die-release-2``, ``top-release-2``)
     - this layout (``die-signoff-14``, ``top-signoff-21``)
   * - partition setup SS / TT / FF
     - +28.2 / +129.8 / +164.3 ps
     - +31.3 / +133.7 / +164.0 ps
   * - partition hold SS / TT / FF
     - +36.9 / +23.2 / +11.0 ps
     - +44.0 / +28.5 / +11.7 ps (FF into a replay macro, with the 10% check)
   * - top setup SS / TT / FF
     - +41.0 / +151.8 / +218.1 ps
     - +1.5 / +173.2 / +237.0 ps
   * - top hold SS / TT / FF
     - +23.3 / +11.7 / +5.1 ps
     - +25.7 / +12.7 / +5.4 ps (FF into a register file, with the 10% check)
   * - top shift setup SS
     - +1,404.6 ps
     - +1,402.9 ps
   * - top port skew, worst corner
     - 27.1 ps
     - 23.6 ps (SS)
   * - top slew, worst
     - 301.8 ps
     - 310.2 ps
   * - drop VDD / VSS, partition
     - 0.300% / 0.304%
     - 0.304% / 0.304%
   * - drop VDD / VSS, top
     - 1.176% / 1.279%
     - 1.131% / 1.279%
   * - power, partition / top
     - 23.7 / 147.0 mW
     - 23.7 / 147.5 mW
   * - top cells (size check, placed)
     - 9,526 / 15,848
     - 10,174 / 16,674

The top's worst setup at SS is now the core reset's distribution register
for partition 3 to that partition's ``rst_n`` pin, +1.5 ps (+7.3 ps in
``top-signoff-20``); it passes, but is the thinnest figure of the layout.
The distribution registers were not placed by hand. The power and drop
figures are estimates, as are the two FF hold figures into the macros.

The project's checks in the same ``make signoff`` (3,423 s in all):
``check-targets``, ``check-die-port-pins``, ``four-state-sim``,
``scan-shift-sim`` and ``check-drop-sum`` pass with their self-tests
(drop of both levels 1.435% on VDD and 1.583% on VSS, at most 2%).
``flat-timing`` passes in all 12 sessions:

.. code-block:: text

   scope     mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  hold inside each partition (ps)
   flat      func   slow         32.6          0.0       11.3          0.0  45.5 45.3 45.5 45.5
   flat      func   typical     153.3          0.0       12.7          0.0  28.8 28.5 28.8 28.8
   flat      func   fast        225.5          0.0        5.4          0.0  11.9 11.9 11.9 11.9
   flat      shift  slow       1140.0          0.0       25.7          0.0  45.5 45.3 45.5 45.5

``flat-timing-selftest`` fails its stale case "no abutted die ports
listed", as in release 1.0 (listed miss), so the run ends ``FAIL:
flat-timing-selftest``. Flat timing now derates the replay macros as the
partition does. Hold inside each partition reads 45.3 to 45.5 ps at SS in
the flat session against 44.0 ps alone, and the same as alone at TT and FF
within 0.3 ps.

``make handoff`` on that build (``handoff-5``, 4 min 9 s): PASS, 26 files,
the partition's views identical to those the top was built on (record
``handoff``). ``make bench-depth`` on the repaired RTL: full rate at depths
3 and 4, 66% at 2, as before. CI (``.ci/run``, fresh clone, empty
environment): 9 of 9 steps on commit 59028f3 in 742 s, on commit 03f1f33
in 848 s and on commit 4dc20a5 in 795 s.

``signoff run --release`` on the same build, each in its own output folder
and not recorded: ``die-release-3`` SIGNOFF PASS, 29 checks (mutants by the
top-level bench alone at the bars, the partition's survivors those of
release 1.0: three in the send decoder's correction and ``spine_ack_valid``
stuck at 1), and ``top-release-3`` SIGNOFF PASS, 30 checks, ``record``
comparing its 18 figures with ``runs/signoff.csv`` and passing.

Not done: ``make signoff`` from a clean checkout of the final commit (the
build folder began empty this session, but its stages were built at the
commits named above); a new release tag. The macros' check margin has no
committed test: the OpenSTA probe in the first section was run by hand, and
sign-off's timing shows the larger checks only through the slack figures.
