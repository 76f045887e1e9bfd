ECO repair round on the release database
========================================

``release-1.0`` left data slew over the limit of 0.32 ns on 16 pins at SS,
all in ``u_bank_xbar``, and one pin at TT and FF (run record "Release
1.0").
The nets behind them are long and weakly driven: an ``SDFHx1`` output
(``g_capture[1].captured[19]``) driving 24.9 fF over 45 um, a
``BUFx2`` (``place18351``) driving eight loads 75 um away (35.2 fF), and a
``BUFx6f`` (``place21219``) driving one inverter 152 um away (45.3 fF).
Global-route repair had buffered them on estimated wires, and the routed
wires came out longer.
The flow's own timing of the routed database on the routed SPEF gave the
same 16 pins and the same slews as the sign-off, to the picosecond
(probe ``eco-slew-probe`` on the sign-off's SPEF of ``release-1.0``).

These runs take ``release-1.0``'s folder through detailed routing (its
stages' inputs are the same at the commits below, which change only the
ECO stage and documents) and run ``make signoff FLOW_THREADS=12`` from the
ECO stage on.

eco-1: repair_design on the routed extraction
---------------------------------------------

295e5e5 turns the ECO stage's repair round on, with ``repair_design`` at a
15% slew margin on the routed SPEF, setup and hold repair only where the
routed slack is negative, and no clock balancing.
In the probe, ``repair_design`` found 25 violations and inserted 17
buffers on 24 nets.

.. code-block:: text

   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 20 buffers in 27 nets.
   [INFO RSZ-0051] Resized 22 instances: 0 up, 0 up match, 0 down, 22 VT

The setup repair took 22 cells one flavour faster for three endpoints at
up to -2.6 ps, and 46 cells were legalized.
The reroute of 50 nets converged in six passes (936, 34, 13, 1, 1 and 0
violations) in 17 minutes.
The whole sign-off run gave SIGNOFF OPEN, with every check but ``rtl`` and
``electrical`` passing and the slew misses down to one pin at SS:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_bank_xbar/_12851_/A 0.3297 ns (at most 0.32)

``repair_design`` had put its buffer (``wire24529``, a ``BUFx2``) at the
driver's end of the 152 um wire, so the weaker cell now drove the whole
wire:

.. code-block:: text

     1    4.18   14.83   24.66  383.82 ^ u_bank_xbar/place21219/Y (BUFx6f_ASAP7_75t_L)
                 15.40    1.63  385.45 ^ u_bank_xbar/wire24529/A (BUFx2_ASAP7_75t_L)
     1   31.98  213.04   62.95  448.40 ^ u_bank_xbar/wire24529/Y (BUFx2_ASAP7_75t_L)
                329.74   93.02  541.42 ^ u_bank_xbar/_12851_/A (INVx3_ASAP7_75t_SL)

eco-2: a buffer halfway on long spans
-------------------------------------

55f3891 adds a step after ``repair_design``: every load pin that was over
the limit less 15% before the repair and still lies more than 60 um from
its driver gets a ``BUFx4f`` halfway between the driver and the loads of
its net.
A probe of the step on ``eco-1``'s final database placed 4 buffers, one
on the 152 um wire.
In ``eco-2`` the step placed 16, after ``repair_design`` had inserted 15
buffers in 26 nets and resized 9 cells; 69 nets were rerouted, in four
passes (1,032, 43, 15 and 0 violations) and 16 minutes, and the
threshold-voltage swaps found nothing left to swap.

.. table:: ECO stage, release-1.0 against eco-1 and eco-2

   =============================  =============  =============  =============
   figure                         release-1.0    eco-1          eco-2
   =============================  =============  =============  =============
   slew pins over 0.32 ns, SS     16             1              0
   slew pins over, TT and FF      1              0              0
   nets rerouted                  0              50             69
   flavour swaps                  38             5              0
   setup at SS, func (ps)         +4.8           +12.0          +12.4
   hold at FF (ps)                +2.4           +2.4           +2.4
   ECO stage to GDS               9 min          29 min         28 min
   peak memory (GB)               2.8            42.9           43.3
   =============================  =============  =============  =============

Slew and slacks are the whole sign-off runs'.
Times run from the start of the ECO stage to the written GDS, peaks are
the resident memory sampled every 30 s (the reroute's session).
The sign-off's ``electrical`` check on ``eco-2`` passed every slew,
capacitance and fanout item and failed only its ``pending/*`` item, which
asks for the pending row to go, so the row was removed.

Release 1.1
-----------

``eco-2``'s whole sign-off run, inside ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 27 passed; failed: electrical;
   open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Setup read +12.4 ps at SS in the mission mode and +85.3 ps in the shift
mode, hold +2.4 ps at FF in both, the worst data slew 0.2731 ns at SS,
clock slew 40.7 ps at TT, the static drop 2.69% on VDD and 1.93% on VSS,
and the power at the workload 124.9 mW, all within the specification's
limits.
``rtl`` still finds 13 of 12,195 registers differing, since this run
reused ``release-1.0``'s stitched database (run record "Comparison with
the RTL and memory mapping").
The own checks that followed passed on the same database: ``make vt-mix``
(3.58% SLVT, 59.16% RVT of 138,688 logic cells), ``make clock-report``
(``clk`` 259.4 to 330.9 ps at SS, 71.6 ps of skew; 55.2 ps at TT and
47.3 ps at FF; ``hclk`` 230.2 ps and 11.6 ps at SS), ``make scan-shift``
(8 of 8 chains) and ``make four-state-final`` (14 of 14 outputs).
``make signoff`` took 1 h 21 min from the ECO stage on, beside other runs,
and exited with an error for the sign-off verdict alone.

``make views FLOW_THREADS=4``, ``make check-views``, ``make
check-views-test`` and ``make leakage`` ran on ``eco-2``'s final
database and passed; the integration notes take their clock, leakage and
drop figures from this run.
``record-1.1``, ``signoff run signoff/cdeq_slice.toml --record -j 6`` on
the same database with the pending list of 694ba0c, which no longer holds
the ``electrical`` row, wrote ``runs/signoff.csv`` and ended in

.. code-block:: text

   SIGNOFF OPEN cdeq_slice (not signed off): 27 passed; open: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

``release-check-1.1``, ``signoff run signoff/cdeq_slice.toml --release
-j 12`` on the same database with that record, ended in

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 28 passed; failed: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing and ``rtl`` failing, since the release bars fail
every open item.
