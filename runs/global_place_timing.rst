Timing-driven global placement
==============================

The first placement of the whole slice ran ``global_placement
-timing_driven``.
Each timing-driven iteration rebuffers the design, and on 130,000
instances the placement stage took about 100 minutes on six threads
(synthesis to the end of placement ran from 17:49 to 19:41 by the log's
file times).
The second iteration alone spent more than half an hour in
``repair_design``:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 403, overflow: 0.194, keep resizer changes at: 1, HPWL: 694411658
           0 |     +0.0% |       0 |       0 |             0 |    130279

A plain global placement of the same database took 81 s on four threads,
with a worst setup slack of -1,509 ps before any buffering.

.. table:: Global placement

   ===============  ===================  ===================
   mode             time                 WNS
   ===============  ===================  ===================
   timing-driven    about 100 min        -45.2 ps after repair
   plain            81 s                 -1,509 ps, no repair
   ===============  ===================  ===================

Continuous integration, which only has to show a legal placement on the
designed floorplan, therefore places without timing, and the full flow
keeps the timing-driven placement.
A plain placement followed by the same repair was tried once on four
threads and stopped after 28 minutes in ``repair_design`` with no
progress line, so it gave no figure.

Timing-driven against plain placement
-------------------------------------

The placement of the current netlist (130,294 cells, port buffers, one
site of padding) ran twice from the same scan database, once with
``-timing_driven`` on nine threads (run ``close-place``) and once without
it on four threads (run ``close-place-plain``,
``FLOW_PLACE_TIMING_DRIVEN=0``), each followed by the same repair.
The plain run spent most of its time in ``repair_design`` and the setup
repair on one thread: it found 1,019 slew violations and inserted 1,870
buffers, against 310 and 801 in the timing-driven run's last iteration.

.. table:: Placement with and without the timing-driven iterations

   ===================  =======  ======  =========  =========  =======  ==========  =========
   run                  threads  time    WNS (ps)   hold (ps)  cells    area (um2)  peak (GB)
   ===================  =======  ======  =========  =========  =======  ==========  =========
   close-place          9        64 min  +21.5      +10.0      128,504  17,761.3    1.9
   close-place-plain    4        51 min  +14.1      +10.0      133,006  18,287.1    1.8
   ===================  =======  ======  =========  =========  =======  ==========  =========

The timing-driven placement ends with 7 ps more setup margin, 4,500 fewer
cells and 3% less area, for about the same time once the thread counts
are allowed for, so the flow keeps it.
