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
