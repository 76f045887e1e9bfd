Static drop at the banks
========================

The whole sign-off of ``flow-full`` read a static drop of 4.25% on VDD
and 4.00% on VSS against 3%, worst at the data banks:

.. code-block:: text

   fail drop/VDD: 4.2513 % (at most 3), 29.8 mV at gen_bank[2].u_bank_ram/u_macro (145.424, 60.144)
   fail drop/VSS: 4.0016 % (at most 3), 28 mV at gen_bank[1].u_bank_ram/u_macro (115.464, 59.76)

A sign-off run of the IR check alone on the same database (run
``ir-calib``) gave the same figures in 35 minutes, 24 of them in the
gate-level simulation that feeds the power.

Where the drop is taken
-----------------------

The analysis's resistor network, written with ``write_pg_spice`` with the
sign-off's loads and feed points and solved outside OpenROAD, reproduced
both worst nodes to 0.01 mV.
Its node voltages, read by layer along the path from the feed point to the
worst bank pin, give:

.. table:: Share of the worst drop (flow-full's grid)

   =====================================================  ==============  ==============
   part of the path                                       VDD, bank 2     VSS, bank 1
   =====================================================  ==============  ==============
   M9, from the feed point to the first M8 strap          17.3-19.4 mV    16.2-20.2 mV
   M8, sideways to above the bank                         +4-5 mV         to 19.4-22.4 mV
   V7 and M7, down to the bank's M6                       about 5 mV      about 5 mV
   bank grid (V6, M6, V5, M5, V4) to the M4 pins          0.8 mV          0.8 mV
   =====================================================  ==============  ==============

About four fifths of the drop is taken in the M8 and M9 mesh between the
feed points, and only 3% in the bank grid, so a denser grid over the banks
would not help.
The worst feed point, at (137.08, 57.08), carried 4.92 mA up 14.4 um of
1.6 um M9 (3.0 ohm) to the nearest M8 strap of its net.

Fix
---

M8 and M9 carry only supply, so their straps went to 2.0 um, which is
M8's largest width in the LEF and M9's in the DRC deck (M9.W.5), and M8
went to half the M9 pitch (10.8 um).
The M8 offset keeps every M8 strap within the reach of the M7 straps: at
the first offset tried, one VDD strap at the north edge made pdngen
lengthen all 48 VDD M7 straps by 2.4 um, next to signal wires.
The M9 straps keep their centres, so the feed points that
``flow/power_sources.tcl`` writes do not change.
The grid was rebuilt on ``flow-full``'s final database (the supply wiring
removed and pdngen run again, which with the old script reproduced the old
grid exactly), and the IR check run on it (run ``ir-regrid``):

.. table:: Static drop

   ========  ==============  ==============  ==========
   grid      VDD             VSS             limit
   ========  ==============  ==============  ==========
   before    4.25%, 29.8 mV  4.00%, 28.0 mV  3%
   after     2.40%, 16.8 mV  1.97%, 13.8 mV  3%
   ========  ==============  ==============  ==========

The worst VDD node is then a standard cell at (99.954, 75.33), where 4.7 mV
is taken in M9, 2.2 mV in M8, 1.8 mV in M7 and 5.8 mV in the M2 rail and
its vias.
M1 to M7 and V1 to V6 keep every shape; V7 arrays rise from 768 to 1,440
and V8 arrays from 192 to 360.

Not checked: DRC, LVS and timing of the new grid (the deck marks every V7
under a wide M8 strap with ``V7.M8.AUX.2``, 22,312 markers in
``whole-full``, so about twice as many are expected), current density,
and feed points other than the 48 of each rail.
A wider M9 strap (8 um) had read 1.42% but breaks M9.W.5.
