Release 1.0
===========

``release-1.0`` is ``make signoff`` from a clean checkout of d9fbe95
with an empty build folder, on twelve threads (``FLOW_THREADS=12``), on
this machine (15 cores, 47 GB).
d9fbe95 adds to 5999d54 (``close-4``'s scripts) the synthesis hook's
state-encoding and ``last_beat`` settings (run record "Comparison with the
RTL and memory mapping").
While the run was in placement its checkout moved to 23f796b, which
changes no input of the flow (documents, run records, the pending list and
``flow/unit_table.py``), so its sign-off read the pending list of that
commit.

.. table:: Stages of release-1.0

   ==============================  ========  ==========  =========  =========  ========
   stage                           time      peak (GB)   WNS (ps)   hold (ps)  cells
   ==============================  ========  ==========  =========  =========  ========
   synthesis                       5 min     --          --         --         130,522
   floorplan, grid, scan flops     6 min     --          --         --         --
   placement and repair            59 min    2.0         +20.1      +10.0      128,589
   scan stitching                  1 min     1.6         --         --         --
   clock tree and repair           7 min     2.3         +20.7      +10.0      132,505
   global route and repair         14 min    4.0         -0.4       +9.4       133,077
   detailed route, fill, RC        85 min    46.6        -2.6       +1.3       133,077
   ECO: swaps, extraction          8 min     2.8         +4.8       +1.3       133,077
   final database, GDS             1 min     0.9         --         --         --
   ==============================  ========  ==========  =========  =========  ========

Times are from the files' time stamps, peaks from the resident memory
that a sampler read every 30 s (from placement on; the detailed router's
peak is its own high-water mark, read from the process while it ran).
Slacks are the flow's own: setup at SS and hold at FF in the mission mode,
with global-route parasitics up to global routing and OpenRCX after.
Cell counts leave out fill, taps and end caps; the synthesis count is the
synthesis statistics' own, which counts the macros.
Global routing ended with no overflow, and detailed routing converged in
seven passes (26,469, 2,804, 1,696, 52, 3, 3 and 0 violations).
The ECO stage's repair round is off (``FLOW_ECO_REPAIR=0``); its
threshold-voltage swaps took 13 drivers of slow nets and 25 cells of setup
paths one flavour faster.

Sign-off of release-1.0
-----------------------

The whole run inside ``make signoff`` (``signoff run
signoff/cdeq_slice.toml --out build/signoff/full``, 30 minutes):

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 26 passed; failed: electrical,
   record; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
   faults

.. table:: Main items of the whole run

   =====================  =============================================
   item                   release-1.0
   =====================  =============================================
   setup at SS            +4.8 ps (func), +84.9 ps (shift)
   hold at FF             +2.4 ps, both modes
   clock slew at TT       40.7 ps, no pin over 60 ps
   data slew              16 pins over at SS (worst 0.4055 ns), one at
                          TT (0.3403 ns) and FF (0.3355 ns), both modes
   capacitance, ports     no pin over; every port buffered
   DRC, LVS, routing      pass (0 router violations, 0 shorts, 0 opens)
   static drop            2.69% VDD, 1.93% VSS
   power, workload        124.9 mW at TT
   rtl                    13 of 12,195 registers differ
   record                 ``excepted_endpoints`` 6,332 against 6,344
   =====================  =============================================

Every slew miss is in ``u_bank_xbar``: the nets into
``_15117_/B1``, ``place21192/A`` and ``_17009_/A`` (0.401 to 0.406 ns),
the outputs and scan inputs of four capture and write registers (0.390 to
0.396 ns) and nine pins at 0.346 to 0.352 ns.
The crossbar sits between the bank pairs; how its routed wires differ
from their global routes was not read from the layout.
Global-route repair had kept 30% of slew margin on the estimated wires,
and the ECO stage's swaps, one flavour
faster for 13 drivers against 310 ps, did not bring those nets under the
limit.
The ``record`` item compares the run with ``runs/signoff.csv``, which
held ``close-3``'s figures; the recording run on the same database
follows.

Own checks, record and views
----------------------------

``make signoff`` then ran the own checks on the same final database, and
all passed: ``make vt-mix`` (3.57% SLVT and 59.17% RVT of 138,657 logic
cells), ``make clock-report`` (``clk`` 258.9 to 330.9 ps at SS, 72.0 ps
of skew; 55.5 ps at TT and 47.6 ps at FF; ``hclk`` 230.2 ps and 11.6 ps
at SS), ``make scan-shift`` (8 of 8 chains) and ``make four-state-final``
(14 of 14 outputs).
``make signoff`` took 4 h 1 min with a peak of 46.6 GB (``/usr/bin/time``)
and exited with an error for the sign-off run's verdict alone.

``record-1.0``, ``signoff run signoff/cdeq_slice.toml --record -j 6`` on
the same database, run beside the own checks with the pending list of
23f796b, ended in SIGNOFF FAIL with 26 checks passed, ``electrical``
failed, ``rtl`` open and ``record`` not applicable, and wrote
``runs/signoff.csv``.
``make views FLOW_THREADS=4``, ``make check-views`` and ``make
check-views-test`` ran on the same database and passed (the test sees the
check fail on a LEF without ``hready``).
``make leakage`` gave the leakage table of the integration notes.

``release-check-1.0``, ``signoff run signoff/cdeq_slice.toml --release
-j 12`` on the same database with the pending list and record of a418655:

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 27 passed; failed: rtl,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 16 of 16 items; ``rtl`` and ``electrical`` fail because
the release bars fail every open item.

Release 1.2
===========

``release-1.2`` is ``make signoff`` from a clean checkout of 3724f27 with
an empty build folder, on twelve threads (``FLOW_THREADS=12``), on this
machine (15 cores, 47 GB).
3724f27 carries the stitch stage's removal of dead flip-flops (fd25a5b)
and the ECO stage's repair round (55f3891), which release 1.1 did not
have from a clean build.
A continuous-integration run on a fresh clone ran beside it for its first
15 minutes.

.. table:: Stages of release-1.2

   ==============================  ========  ==========  =========  =========  ========
   stage                           time      peak (GB)   WNS (ps)   hold (ps)  cells
   ==============================  ========  ==========  =========  =========  ========
   synthesis                       5 min     --          --         --         130,522
   floorplan, grid, scan flops     6 min     --          --         --         --
   placement and repair            62 min    6.0         +20.1      +10.0      128,589
   scan stitching                  2 min     2.4         --         --         --
   clock tree and repair           6 min     2.6         +19.9      +10.0      130,867
   global route and repair         12 min    4.4         -24.9      +5.1       131,438
   detailed route, fill, RC        68 min    45.5        -26.4      +0.6       131,438
   ECO: repair, reroute, RC        27 min    41.2        -1.2       +0.6       131,451
   final database, GDS             1 min     --          --         --         --
   whole sign-off run              32 min    26.4        --         --         --
   ==============================  ========  ==========  =========  =========  ========

Times are from the files' time stamps.
Peaks are the machine's used memory, which a sampler read every 30 s, so
the first three stages include the continuous-integration run; the
detailed router's figure is its own high-water mark from its log (the
machine read 46.1 GB then).
Slacks are the flow's own: setup at SS and hold at FF in the mission mode,
with global-route parasitics up to global routing and OpenRCX after.
Cell counts leave out fill, taps and end caps; the synthesis count is the
synthesis statistics' own, which counts the macros.
Synthesis gave the same cells and area, unit by unit, as ``release-1.0``'s.
The stitch stage removed 214 flip-flops that feed nothing and 1,389 cells
that fed only them, and built seven ``clk`` chains of 1,653 or 1,654 flops
and one ``hclk`` chain of 486.
Global routing ended with no overflow; its repair left -24.9 ps at SS.
``release-1.2-cut``, ``make signoff FLOW_THREADS=12`` from a clean
checkout of 3f16abd (the same flow inputs), had the same synthesis and
placed database (same checksum as ``release-1.0``'s) and the same
stitching and clock-stage summaries, but -3.1 ps after global routing,
+0.7 ps after detailed routing (five passes) and +3.5 ps after its ECO
stage; the machine was shut down during its whole sign-off run, and its
build folder was lost with it.
The global-route repair therefore does not repeat from run to run on
twelve threads; the cause of the spread was not found.
Detailed routing converged in seven passes (25,504, 3,017, 1,648, 35, 1, 1
and 0 violations).
The ECO stage's repair round found one pin over the slew margin and
mended it, placed four span buffers, repaired setup with 48 resized cells
(42 of them a faster flavour) to +6.8 ps in its own estimate, and
rerouted 44 nets in one attempt (517, 18, 8 and 0 violations); its swaps
found nothing under their margin on the routed parasitics.
On the rerouted database's own extraction one endpoint was at -1.2 ps.

The whole sign-off run inside ``make signoff`` ended in

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 28 passed; failed: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults

``slack`` failed on that one endpoint, ``butterfly_from_mult`` to
``u_butterfly/tree_part[1].rotate_first_rows[198]`` at -1.2 ps (setup,
mission mode, SS), and passed its other 41 items (hold at FF +2.6 ps in
both modes, shift setup +90.9 ps).
Every other check passed, ``rtl`` among them (the comparison with the RTL,
with the dead flip-flops removed) and ``record`` (16 of 16 against
``runs/signoff.csv``), with 3.31% SLVT and 59.04% RVT of 137,029 logic
cells.
The own checks that ``make signoff`` runs next were stopped in ``make
clock-report`` once the cause was known, so that the fixed ECO stage
could run.

release-1.2-eco: the second round of swaps
------------------------------------------

The failing path ran through 20 cells, most of them LVT or RVT, and the
ECO stage's swaps had looked only at the routed parasitics ahead of the
reroute, where the path had met its margin.
799e548 runs the swaps a second time on the rerouted database's own
extraction, with hold at FF in both modes guarded (the flow document,
"ECO and finishing").
The probe ``trim-probe`` ran that round on ``release-1.2``'s ECO database
outside its build folder: 27 cells one flavour faster on the two paths
under 3 ps, none taken back for hold, and +5.7 ps of setup at SS in the
flow's own timing after a new extraction.
``release-1.2-eco`` then checked out 799e548 in ``release-1.2``'s build
folder and ran ``make signoff FLOW_THREADS=12``, which redid the ECO stage
(its scripts changed) and everything after it: the repair round and the
reroute gave the same summary as in ``release-1.2``, the second round
swapped the same 27 cells, and the flow read +5.7 ps of setup and +0.6 ps
of hold (shift +0.6 ps) with 131,451 cells.
The ECO stage took 28 minutes, the final database and GDS 4, and the
whole sign-off run 32.

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. table:: Main items of the whole run of release-1.2-eco

   =====================  =============================================
   item                   release-1.2-eco
   =====================  =============================================
   setup at SS            +5.7 ps (func), +90.9 ps (shift)
   hold at FF             +2.6 ps, both modes
   clock slew at TT       42.2 ps, no pin over 60 ps
   data slew              worst 0.268 ns at SS, 0.255 ns at TT, 0.259 ns
                          at FF, none over 0.32 ns
   capacitance, ports     no pin over; every port buffered
   DRC, LVS, routing      pass (0 router violations, 0 shorts, 0 opens)
   static drop            2.71% VDD, 1.93% VSS
   power, workload        124.4 mW at TT
   rtl                    12,536 of 12,538 registers proved, 0
                          differences in 64 random runs; passes
   record                 16 of 16 against ``runs/signoff.csv``
   =====================  =============================================

The own checks on the same final database: ``make vt-mix`` (3.32% SLVT
and 59.03% RVT of 137,029 logic cells), ``make clock-report`` (``clk``
259.2 to 331.0 ps at SS, 71.8 ps of skew; 55.8 ps at TT and 47.8 ps at
FF; ``hclk`` 229.7 ps and 12.6 ps at SS), ``make scan-shift`` (8 of 8 chains: seven ``clk`` chains of 1,653 or 1,654 flops and one ``hclk`` chain of 486, no mismatch)
and ``make four-state-final`` (14 of 14 outputs known after reset).
``make views FLOW_THREADS=4``, ``make check-views`` and ``make
check-views-test`` ran on the same database and passed (the test sees the
check fail on a LEF without ``hready``), and ``make leakage`` gave the
leakage table of the integration notes.

The release run ``release-check-1.2`` (``signoff run
signoff/cdeq_slice.toml --release -j 10 --out`` a folder of its own, at
799e548, 36 minutes, beside the own checks) on the same database ended in

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

under the release bars, ``record`` included.

Release 1.3
===========

``release-1.3`` is ``make signoff`` from a clean checkout of 63e4b41 with
an empty build folder, on twelve threads (``FLOW_THREADS=12``), on this
machine (15 cores, 47 GB), from 13:46 to 17:49.
63e4b41 differs from 799e548, whose scripts made release 1.2's final
database from the ECO stage on, only in the documents and in the view
check (``flow/check_views.py`` and its test), which no stage reads.
The probe ``grt-probe`` ran beside it for its first 13 minutes.

.. table:: Stages of release-1.3

   ==============================  ========  ==========  =========  =========  ========
   stage                           time      peak (GB)   WNS (ps)   hold (ps)  cells
   ==============================  ========  ==========  =========  =========  ========
   synthesis                       4 min     4.5         --         --         130,522
   floorplan, grid, scan flops     4 min     6.0         --         --         --
   placement and repair            48 min    6.5         +20.1      +10.0      128,589
   scan stitching                  2 min     2.7         --         --         --
   clock tree and repair           6 min     2.9         +19.9      +10.0      130,867
   global route and repair         15 min    5.0         -24.4      +3.7       131,676
   detailed route, fill, RC        75 min    45.5        -32.4      -2.8       131,676
   ECO: repair, reroute, RC        33 min    42.7        +3.1       +5.0       131,712
   final database, GDS             4 min     3.5         --         --         --
   whole sign-off run              28 min    18.1        --         --         --
   own checks                      23 min    --          --         --         --
   ==============================  ========  ==========  =========  =========  ========

Times are from the files' time stamps: 3 h 40 min to the end of the whole
sign-off run, 4 h 2 min with the own checks, of which the release run
``release-check-1.3`` shared the last 13 minutes.
Peaks are the machine's used memory, which a sampler read every 30 s,
so the first two stages include ``grt-probe``; the detailed router's
figure is its own high-water mark from its log (the machine read
46.1 GB then).
Slacks are the flow's own: setup at SS and hold at FF in the mission mode,
with global-route parasitics up to global routing and OpenRCX after.
Cell counts leave out fill, taps and end caps; the synthesis count is the
synthesis statistics' own, which counts the macros.
Synthesis, the floorplan, the grid and the scan flops gave files equal,
byte for byte, to ``release-1.2``'s; the placed database's DEF equals
``release-1.2``'s, and so does the DEF of the clock stage's database,
with the same stitching summary (214 dead flip-flops and 1,389 cells
removed; seven ``clk`` chains of 1,653 or 1,654 flops and one ``hclk``
chain of 486).
Global routing ended with no overflow; its repair left -24.4 ps at SS
with 131,676 cells, where ``release-1.2`` had -24.9 ps with 131,438.
Detailed routing converged in seven passes (25,388, 3,145, 1,840, 28, 4,
4 and 0 violations).
The ECO stage's repair round found 33 pins over the slew margin and
mended them all, placed 11 span buffers, repaired setup with 50 resized
cells (45 of them a faster flavour) and one clone to +7.3 ps in its own
estimate, repaired hold in both modes with nine buffers, and rerouted 83
nets in one attempt (1,005, 23, 16 and 0 violations); its first round of
swaps found nothing under its margin, the rerouted database's own
extraction read +0.4 ps, and the second round swapped 19 cells one
flavour faster, none taken back for hold, to +3.1 ps.

The whole sign-off run inside ``make signoff`` (``signoff run
signoff/cdeq_slice.toml --out build/signoff/full``) ended in

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. table:: Main items of the whole run of release-1.3

   =====================  =============================================
   item                   release-1.3
   =====================  =============================================
   setup at SS            +3.1 ps (func), +83.8 ps (shift)
   hold at FF             +4.6 ps, both modes
   clock slew at TT       42.9 ps, no pin over 60 ps
   data slew              worst 0.271 ns at SS, 0.254 ns at TT, 0.259 ns
                          at FF, none over 0.32 ns
   capacitance, ports     no pin over; every port buffered
   DRC, LVS, routing      pass (0 router violations, 0 shorts, 0 opens)
   static drop            2.72% VDD, 1.94% VSS
   power, workload        124.5 mW at TT
   rtl                    12,536 of 12,538 registers proved, 0
                          differences in 64 random runs; passes
   record                 16 of 16 against ``runs/signoff.csv``
   =====================  =============================================

The worst setup path runs from ``butterfly_from_mult`` to
``u_butterfly/tree_part[1].rotate_first_rows[194]``, the same class of
path as release 1.2's.
The own checks that ``make signoff`` ran next on the same final database
all passed: ``make vt-mix`` (3.36% SLVT and 59.08% RVT of 137,290 logic
cells), ``make clock-report`` (``clk`` 259.8 to 332.1 ps at SS, 72.3 ps of
skew; 56.2 ps at TT and 48.1 ps at FF; ``hclk`` 229.7 ps and 12.6 ps at
SS), ``make scan-shift`` (8 of 8 chains, no mismatch) and ``make
four-state-final`` (14 of 14 outputs known after reset).
``make views FLOW_THREADS=4``, ``make check-views``, ``make
check-views-test`` and ``make leakage`` then ran on the same database and
passed (the test sees the check fail on a LEF without ``hready`` and on a
copy whose FF model is the SS model, with 134 output bits out of order);
the leakage table of the integration notes is ``make leakage``'s.

The release run ``release-check-1.3`` (``signoff run
signoff/cdeq_slice.toml --release -j 10 --out`` a folder of its own, at
63e4b41, from 17:35 to 18:17, beside the own checks and the views) on the
same database ended in

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

under the release bars; ``record`` passed 16 of 16 items against
``runs/signoff.csv`` as 63e4b41 holds it.

The recording run ``record-1.3`` (``signoff run signoff/cdeq_slice.toml
--record -j 12 --out`` a folder of its own, in a checkout of 63e4b41 of
its own, from 18:23 to 19:01, beside a continuous-integration run) on
the same database ended in

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``: setup 0.003145 ns, hold
0.004611 ns, cell area 18,622.2 um2, power 124.494 mW and wire
914,967 um took the place of ``record-1.1``'s, and the other figures
were unchanged.

grt-probe: the spread of the global-route repair
------------------------------------------------

``release-1.2-cut`` and ``release-1.2`` had read -3.1 ps and -24.9 ps
after global routing from the same flow inputs.
``grt-probe`` ran the global-route stage (``flow/grt.tcl``) on
``release-1.2``'s clock-stage database outside any build folder, on three
threads in place of twelve: it wrote the same summary as ``release-1.2``
to the last figure (-24.9 ps, -91.4 ps of TNS, +5.1 ps of hold, 131,438
cells), with the same log, its time, memory and thread lines aside.
``release-1.3`` then ran the same stage on twelve threads from a
database whose DEF equals that one, and its log departs from
``release-1.2``'s after the repair of slew and capacitance, whose counts
and legalization are the same in both (55 resized, 138 buffers on 84
nets): the incremental global route that follows and the estimate on it
gave 711 endpoints under the setup margin at -119.7 ps in
``release-1.3`` against 486 at -86.0 ps in ``release-1.2``.
The spread therefore arises in the incremental global route on twelve
threads, or in the estimate read from it, and not upstream; two runs on
three threads to show that a lower thread count repeats were not made.
(The subsection "grt-repeat" of the run record "Repeat of release 1.3"
later made them and revises this reading.)
The spread is known upstream as global-route non-determinism (OpenROAD
issue "Global route non-determinism in sky130hd/microwatt").

Repeat of release 1.3
=====================

``repeat-1.3`` is ``make signoff FLOW_THREADS=12`` from a clean checkout
of 5ae66a8 with an empty build folder, on a machine that had replaced the
one of release 1.3 (15 cores, 47 GB, its build folder empty), judged by
the ``signoff`` command installed there, version 1.6d, from 19:50 on
23 December to 00:30 on 24 December (4 h 40 min).
5ae66a8 differs from 63e4b41, release 1.3's commit, only in documents,
run records, the layout picture and ``runs/signoff.csv``, which no stage
reads.
A continuous-integration run on a fresh clone of 5ae66a8 (rc 0, 921 s)
shared its first 16 minutes, and the probes ``grt-repeat-a`` and
``grt-repeat-b`` shared its whole sign-off run.

.. table:: Stages of repeat-1.3

   ==============================  ========  ==========  =========  =========  ========
   stage                           time      peak (GB)   WNS (ps)   hold (ps)  cells
   ==============================  ========  ==========  =========  =========  ========
   synthesis                       6 min     --          --         --         130,522
   floorplan, grid, scan flops     7 min     --          --         --         --
   placement and repair            63 min    2.2         +20.1      +10.0      128,589
   scan stitching                  2 min     2.4         --         --         --
   clock tree and repair           7 min     2.6         +19.9      +10.0      130,867
   global route and repair         12 min    4.4         +8.8       +9.6       131,372
   detailed route, fill, RC        88 min    45.1        -7.1       +1.2       131,372
   ECO: repair, reroute, RC        39 min    42.2        +3.9       +1.2       131,383
   final database, GDS             1 min     1.1         --         --         --
   whole sign-off run              33 min    33.6        --         --         --
   own checks                      22 min    14.7        --         --         --
   ==============================  ========  ==========  =========  =========  ========

Times are from the files' time stamps: 3 h 45 min to the end of the whole
sign-off run, 4 h 40 min with the own checks (``/usr/bin/time``: exit 0,
4:40:09, largest resident set 46.2 GB).
Placement took 15 minutes longer than in ``release-1.3`` while the
continuous-integration run shared the machine.
Peaks are the machine's used memory, which a sampler read every 30 s from
20:05 on (none for the first two stages); the routers' figures are
their own high-water marks from their logs, and the sign-off run's
includes the two probes beside it.
Slacks are the flow's own: setup at SS and hold at FF in the mission mode,
with global-route parasitics up to global routing and OpenRCX after.
Cell counts leave out fill, taps and end caps; the synthesis count is the
synthesis statistics' own, which counts the macros, and equals
``release-1.3``'s.
Placement and the clock stage gave the same summaries as
``release-1.3`` (+20.1 ps and 128,589 cells; +19.9 ps and 130,867
cells); global routing ended with no overflow and its repair read
+8.8 ps, where ``release-1.3`` read -24.4 ps (subsection below).
Detailed routing converged in seven passes (25,097, 3,027, 1,737, 33, 3,
3 and 0 violations).
The ECO stage found no pin over the slew margin, placed one span buffer,
repaired setup with 21 cells one flavour faster and three pin swaps, and
found no hold under zero in either mode; its reroute of 31 nets stopped on
a pin without access point (DRT-1231) in its first attempt, and its
second attempt, with that net's wires removed as the stage's script
does, ended with 0 violations after four passes (466, 27, 21, 0); the
second round of swaps changed 11 cells one flavour faster, to +3.9 ps.

The whole sign-off run inside ``make signoff`` (``signoff run
signoff/cdeq_slice.toml --out build/signoff/full``) ended in

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. table:: Main items of the whole run of repeat-1.3

   =====================  =============================================
   item                   repeat-1.3
   =====================  =============================================
   setup at SS            +3.9 ps (func), +83.7 ps (shift)
   hold at FF             +3.3 ps, both modes
   clock slew at TT       43.0 ps, no pin over 60 ps
   data slew              worst 0.271 ns at SS, 0.255 ns at TT, 0.267 ns
                          at FF, none over 0.32 ns
   capacitance, ports     no pin over; every port buffered
   DRC, LVS, routing      pass (0 router violations, 0 shorts, 0 opens)
   static drop            2.71% VDD, 1.93% VSS
   power, workload        124.4 mW at TT
   cell area              18,593.5 um2, 136,961 logic cells
   wire                   909,810 um, 1,330,470 vias
   rtl                    12,536 of 12,538 registers proved, 0
                          differences in 64 random runs; passes
   record                 16 of 16 against ``runs/signoff.csv``
   =====================  =============================================

The worst setup path runs from ``butterfly_from_mult`` to
``u_butterfly/tree_part[1].rotate_first_rows[198]``, the class of path of
releases 1.2 and 1.3; the worst hold path at FF runs from
``u_cfg_regs/store0_wdata[115]`` to a coefficient store's write data.
``record`` compared the run with ``runs/signoff.csv`` as 5ae66a8 holds
it, ``record-1.3``'s figures: every figure lies inside its tolerance
(setup 0.003869 against 0.003145 ns, hold 0.003255 against 0.004611 ns,
cell area 18,593 against 18,622 um2, wire 909,810 against 914,967 um).
The own checks that ``make signoff`` ran next on the same final database
all passed: ``make vt-mix`` (3.41% SLVT and 59.02% RVT of 136,961 logic
cells), ``make clock-report`` (``clk`` 262.5 to 330.4 ps at SS, 67.9 ps of
skew; 52.5 ps at TT and 44.9 ps at FF; ``hclk`` 230.4 ps and 12.6 ps at
SS), ``make scan-shift`` (8 of 8 chains: seven ``clk`` chains of 1,653 or
1,654 flops and one ``hclk`` chain of 486, no mismatch) and ``make
four-state-final`` (14 of 14 outputs known after reset).
``make views FLOW_THREADS=4``, ``make check-views``, ``make
check-views-test`` and ``make leakage`` then ran on the same database,
beside the own checks, and passed (the test sees the check fail on a LEF
without ``hready`` and on a copy whose FF model is the SS model, with 134
output bits out of order); leakage reads 1,183.3, 157.5 and 98.1 uW at
SS, TT and FF, within 0.3% of release 1.3's table in the integration
notes.

The release run ``release-check-r1.3`` (``signoff run
signoff/cdeq_slice.toml --release -j 10 --out`` a folder of its own, in
the same checkout, from 00:09 to 00:51, beside the own checks and the
views) on the same database ended in

.. code-block:: text

   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

under the release bars; ``record`` passed 16 of 16 items against
``runs/signoff.csv`` as 5ae66a8 holds it.

The figures of the README and of the integration notes stay those of
``release-1.3``, the release; ``repeat-1.3`` shows that the release
rebuilds from committed files on a new machine and passes the sign-off
command installed there, and its figures lie within the record's
tolerances of release 1.3's.
Its layout picture was not committed.
After the run, the ECO stage's extraction script counts the swaps of its
two rounds with one procedure in place of two copies of the same lines;
run alone in a scratch folder on ``repeat-1.3``'s ECO database (four
threads, 3 min 20 s), it wrote a summary equal to the stage's own.
No other stage has run with that change.

grt-repeat: the global-route repair on one database
---------------------------------------------------

``grt-repeat-a`` and ``grt-repeat-b`` ran the global-route stage
(``flow/grt.tcl``) on ``repeat-1.3``'s clock-stage database, each outside
any build folder on three threads in place of twelve, side by side during
the whole sign-off run (844 and 838 s).
Both wrote the summary of ``repeat-1.3``'s own stage (+8.8 ps of setup,
+9.6 ps of hold, 131,372 cells), and their logs equal each other and
``repeat-1.3``'s twelve-thread log, time, memory and thread lines aside.
With ``grt-probe``, which did the same on ``release-1.2``'s database,
the stage has now repeated three times out of three on a given database,
on three threads and on twelve.
The spread between runs (-24.9 ps in ``release-1.2``, -24.4 ps in
``release-1.3``, +8.8 ps here) is therefore more likely to enter with the
clock-stage database itself, whose binary differed between
``release-1.2`` and ``release-1.3`` while its DEF did not (subsection
"grt-probe" above), than with the thread count: the departure that
``release-1.3``'s log showed after the slew repair is where the
difference becomes visible, not necessarily where it starts.
What in the database differs (object order, for instance) was not
looked for; ``repeat-1.3``'s clock-stage DEF was not compared with
``release-1.3``'s, which left with the replaced machine.
