make signoff from a clean checkout
==================================

``make signoff`` builds both levels to GDS from a checkout, runs ``signoff
run`` at each level (recorded) and then the project's own checks. It was
started in a fresh clone (build folder inside the clone, 8 threads, an
empty environment but for the tools' paths) several times; the runs
below name their commits. The run of commit 35af187 is the first on the
revised top to run to the end, and the one that release 1.0 rests on (last
section). Four runs were
stopped at a flow change; the fifth, of commit 1f61061, was stopped at the
end of its session before the project's checks; the sixth, of commit
3e5225c, ran to the end and failed; the seventh, of commit 6a22b62, ran to
the end (see its section); the eighth, of commit d8c67d2, was stopped in
the top's ECO (see its section).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - how far it ran
     - why it was stopped
   * - 849ccc7
     - the partition's detailed route
     - the flat-timing change (abutted die ports) was to be in the run
   * - b32dcb6
     - the partition to its views; the top to detailed route
     - the same flow's top ECO, run ahead in the build folder, stopped on
       ``apb_prdata[14]`` (a net to an output port across the middle
       channel); fixed in e9d5dc0
   * - e9d5dc0
     - the partition's first stages
     - the build folder's run of the same flow stopped again in its ECO, on
       ``scan_out[0]`` (a net that the flow keeps), and M5 and M7 over the
       core were to go back to their old pitches
   * - 1e94423
     - the partition to its views; the top to its ECO
     - the denser grid left 139 slew misses after detailed routing in the
       build folder's run (``top-route-10``), whose second ECO round did not
       converge; the flow went back to the old grid (record
       ``top_power_grid``)
   * - 1f61061
     - both levels to GDS; the partition's sign-off; the top's sign-off
       (see below)
     - the session's end
   * - 3e5225c
     - to the end in 112 minutes (``top-route-11``, ``top-signoff-5``)
     - not stopped; it failed on the ECO's port fault (record
       ``top_power_grid``)
   * - 6a22b62
     - to the end (below)
     - not stopped
   * - d8c67d2
     - the partition to its views; the top to the ECO's first round
       (record ``top_route``, ``top-route-16``)
     - 28 held bus nets over the slew limit that the ECO could not mend,
       and the ECO's detailed route at 2 shorts with 44 iterations to go
       when the session had under two hours left

What the runs showed: the partition that a clean checkout builds equals the
build folder's. In the runs of 849ccc7 and 1e94423 its LEF, its three
Liberty views and its final netlist (and in 1e94423 its final DEF) were
byte-identical to those in the build folder, from which ``die-signoff-5``
signed it off. The top's power grid database of 849ccc7 was byte-identical
to the build folder's of the same flow.

The run of commit 1f61061 (whose flow the commits after it keep):

* The partition: synthesis to GDS and its three views in about 25 minutes.
  Its LEF, Liberty views, final netlist, DEF and database were
  byte-identical to the build folder's (its GDS differs from build to
  build). ``signoff run signoff/dbc_die_port.toml``: SIGNOFF PASS, 27 checks.
* The top: floorplan to GDS in about 80 minutes, with the ECO's two rounds as
  in ``top-route-8`` (28 misses, 3 channel repeaters, 24 driver swaps and 36
  hold buffers in the first; the same 8 nets, 5 repeaters part of the way
  and 2 swaps in the second). Its final database and final netlist were
  byte-identical to ``top-route-8``'s, which ``top-signoff-3`` and
  ``top-signoff-4`` signed (``final.odb`` sha256 e39889af...); its GDS and its
  synthesised netlist differ (the netlist only in the source paths of its
  attributes, which name the checkout's folder).
* The top's sign-off: SIGNOFF FAIL, 25 checks passed, open ir, parasitics
  and electrical as in ``top-signoff-4``, and ``crossings`` failed only on
  its pending row ("nothing fails under the pending row
  dbc_top:crossings:other/rst_n: remove the row"): commit 1f61061 still
  listed that row, which commit 393180e removed once ``top-signoff-4`` had
  shown the entry passing. DRC passed on 156 of 779 windows, LVS passed.
* The project's checks had not started when the run was stopped at the
  session's end.

Commit 6a22b62
--------------

The run of commit 6a22b62 (the old grid, the mended slew ECO):

* The partition: its LEF, Liberty views, final netlist, DEF and database
  byte-identical to those that ``die-signoff-5`` signed. Its sign-off
  (``die-signoff-6``): SIGNOFF PASS, 27 checks.
* The top: the ECO's rounds as in ``top-route-8`` (28 misses, 3 channel
  repeaters, then 8; final extraction +0.9 ps setup and +4.3 ps hold). Its
  final netlist and DEF are byte-identical to those that ``top-signoff-4``
  signed; its database file differs (sha256 db79d9d5... against
  e39889af...), which was not traced. Its sign-off (``top-signoff-7``):
  SIGNOFF OPEN, 26 checks passed, 3 open on the pending list (ir,
  parasitics, electrical), none failed, and every figure that sign-off
  recorded equal to ``top-signoff-4``'s (``runs/signoff.csv`` came out
  unchanged).
* The project's checks all passed: the targets at both levels (with the
  top's chain list that this run wrote) and their self-test, the die-port
  pin check, flat timing in all sixteen sessions (func setup +1.7 ps at
  slow, hold +5.1 ps at fast; shift setup +1,143.9 ps) and its four
  self-tests, the four-state simulation at both levels and its self-test,
  and the scan shift simulation through every chain and its self-test.

``make signoff: PASS`` (every step ran and none failed; the top's verdict
is OPEN) after 114.8 minutes of wall time (573 minutes of CPU).

Commit d8c67d2
--------------

Started at 04:16 UTC in a fresh clone with an empty build folder, and
stopped at 08:03 in the top's ECO. The partition took 26 minutes from
synthesis to its three views; its LEF and Liberty views are byte-identical
to those that ``die-signoff-9`` signed, its database and GDS are not (not
traced). The release run ``die-release-1`` (record ``release``) judged that
partition: SIGNOFF PASS, 29 checks. The top: synthesis to global route in 11
minutes, detailed route in 169 minutes, and the ECO's first round stopped
after 20 minutes (record ``top_route``, ``top-route-16``). Neither level's
``make signoff`` sign-off step and none of the project's checks ran.

Clean checkout of commit abfb280, stopped at the top's ECO
----------------------------------------------------------

A clone of commit abfb280 with ``build`` linked to an empty folder ran
``env -i HOME=... PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... make
signoff``. While it ran, the checkout was moved to commit f9ee73f, whose
change reached only the top's ECO script, before that stage started. The
partition went from synthesis to its timing views in 17 minutes, and the
top through its detailed route in 62 minutes in all, with the build
folder's own runs on the same machine. Its top detailed route ended with the
build folder's wire length and via count at every iteration, and its
partition's fast timing view was byte-identical to the build folder's. It
was stopped at the top's ECO to give the machine to ``top-route-23``'s ECO
and sign-off, so it ran no sign-off and no project check. An earlier clean
run, of commit b165c34 and moved to 2930203 (the fix of that commit's
``repeat-top``, which stopped the top's global route with RSZ-3006) before
its top stages, was stopped at the start of the top's ECO, which would
have met DRT-1231 without the retry of abfb280.

Clean checkout of commit 35af187: both levels signed off
---------------------------------------------------------

A fresh clone of commit 35af187, with ``build`` linked to an empty folder
under ``/var/cache``, ran ``env -i HOME=... PATH=/usr/local/sbin:...:/bin
PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... make signoff`` from 08:33 UTC.
It shared the machine with the build folder's ``top-route-24`` run of the
same flow. It ended after 7,050 s (117.5 minutes) with ``make signoff:
FAIL: flat-timing-selftest``, the listed miss below; every other step
passed. From its log:

.. code-block:: text

    SIGNOFF PASS dbc_die_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-targets: PASS
    check-targets-selftest: PASS
    die port pins: PASS
    flat-timing: PASS
    selftest: FAIL  no abutted die ports listed: the bad input passed (build/flat/selftest/no_abutted.log)
    flat-timing-selftest: FAIL
    four-state-sim: PASS
    four-state-sim-selftest: PASS, the planted netlists failed the check
    scan-shift-sim: PASS
    scan-shift-sim-selftest: PASS, both planted faults failed the check
    check_drop_sum: PASS
    check-drop-sum-selftest: PASS
    make signoff: FAIL: flat-timing-selftest
    make signoff exit 2 after 7050 s

* Stage times: the partition from synthesis to its three timing views in
  about 17 minutes (detailed route 591 s; its ECO found no miss and no
  router violation); the top from synthesis to GDS in about 56 minutes
  (detailed route 983 s, ECO rounds 914 s and 792 s); the partition's
  sign-off and the top's about 14 and 20 minutes; the project's checks
  about 15 minutes.
* Its figures are those of the build folder's ``die-signoff-11`` and
  ``top-signoff-18``: ``runs/signoff.csv`` came out identical, the top's
  ``report.json`` figures differ only in the RTL simulation's run time, and
  the top's final database is byte-identical to the build folder's. The
  partition's final database differs in some bytes (not traced); its
  sign-off figures are the same.
* ``flat-timing-selftest`` fails one case of six: "no abutted die ports
  listed" is no longer a bad input on the revised floorplan, where no die
  port is joined by abutment. It stays in as a listed miss. The other five
  cases, among them a top SPEF without one die input's buffer-to-partition
  net, fail the check as they should.

``die-release-2``, ``top-release-2`` and ``handoff-3`` ran on this build
(record ``release`` and ``handoff``).

Clean checkout of commit 2ba112e on a new machine
-------------------------------------------------

The machine of the runs above was replaced, and its build folders with
it. A fresh clone of commit 2ba112e (the release records; design, flow,
constraints and scripts as in 35af187), with ``build`` linked to an empty
folder under ``/var/cache``, ran the same ``env -i ... make signoff`` from
10:44 UTC at 8 threads. CI of the same commit ran beside it for its first
19 minutes. It ended after 11,253 s (187.6 minutes) with the same verdicts
(sign-off runs ``die-signoff-12`` and ``top-signoff-19``) and the same
listed miss:

.. code-block:: text

    SIGNOFF PASS dbc_die_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-targets: PASS
    check-targets-selftest: PASS
    die port pins: PASS
    flat-timing: PASS
    selftest: FAIL  no abutted die ports listed: the bad input passed (build/flat/selftest/no_abutted.log)
    flat-timing-selftest: FAIL
    four-state-sim: PASS
    four-state-sim-selftest: PASS, the planted netlists failed the check
    scan-shift-sim: PASS
    scan-shift-sim-selftest: PASS, both planted faults failed the check
    check_drop_sum: PASS  VDD 1.4767 % over 2 levels (at most 2.0)
    check_drop_sum: PASS  VSS 1.5826 % over 2 levels (at most 2.0)
    check-drop-sum-selftest: PASS
    make signoff: FAIL: flat-timing-selftest
    make signoff exit 2 after 11253 s

* Stage times: the partition to its three timing views in about 35
  minutes (detailed route 1,235 s); the top to GDS in about 78 minutes
  (detailed route 1,351 s, ECO rounds 1,192 s and 1,073 s); sign-off of
  both levels and the project's checks about 75 minutes. This machine ran
  each stage 1.3 to 2 times slower than the one before.
* The results came out the same: ``runs/signoff.csv`` and the global
  route's picture, both written by the run, are byte-identical to the
  committed ones (``git status`` was clean after it), so every sign-off
  figure of both levels equals those of ``die-release-2`` and
  ``top-release-2``. The top's ECO rounds added 53 cells on 108 nets and
  4 cells on 8 nets and ended at 0 router violations, as in
  ``top-route-24``.
* ``make handoff HANDOFF_RUN=handoff-4`` on this build (5 min 13 s): PASS,
  26 files, with the same sizes as ``handoff-3``. The netlists, LEF views,
  Liberty models and SDC files have the same checksums; the four SPEF files
  and two GDS files differ, and both kinds carry the date they were written
  (the SPEF ``*DATE`` line, the GDS library and structure dates); the
  partition's GDS inside the top's was again the same on all 45 layers.
  Its record was not kept in place of ``handoff-3``'s, which belongs to
  release 1.0.

``make signoff`` of commit 29fcbaa on that build
------------------------------------------------

The same clone, moved on to commit 29fcbaa (the mended flat timing of
5445369 and the records after it), ran the same ``env -i ... make signoff``
from 14:58 UTC on the build folder of the rebuild above. Every flow stage
of both levels read "is up to date", since no input's content had changed,
so this run is sign-off of both levels and every project check at the final
commit, not a rebuild from an empty folder. It ended after 4,783 s with the
same verdicts and the same listed miss; ``git status`` was clean after it,
so ``runs/signoff.csv`` came out byte-identical:

.. code-block:: text

    SIGNOFF PASS dbc_die_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-targets: PASS
    check-targets-selftest: PASS
    die port pins: PASS
    flat-timing: PASS
    selftest: FAIL  no abutted die ports listed: the bad input passed (build/flat/selftest/no_abutted.log)
    flat-timing-selftest: FAIL
    four-state-sim: PASS
    four-state-sim-selftest: PASS, the planted netlists failed the check
    scan-shift-sim: PASS
    scan-shift-sim-selftest: PASS, both planted faults failed the check
    check_drop_sum: PASS  VDD 1.4767 % over 2 levels (at most 2.0)
    check_drop_sum: PASS  VSS 1.5826 % over 2 levels (at most 2.0)
    check-drop-sum-selftest: PASS
    make signoff: FAIL: flat-timing-selftest
    make signoff exit 2 after 4783 s
