=====================================
Beechwood-CDEQ integration notes
=====================================

The slice ``cdeq_slice`` is placed 512 times in the DSP, 256 per
polarization.
These notes give what the array integrator needs beyond the interface
specification.

Clocks
======

``clk`` is the 1.125 GHz main clock, derived from the 72 GSa/s converter
rate divided by 64.
The top balances the slice array, the distributor and the collector on one
spine, and the slice's own tree is budgeted at 300 ps of the 350 ps
insertion cap, with at most 80 ps of skew to every flop and macro clock
pin.
``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``.
In the shift mode both clocks run at 100 MHz from their own ports.

The top may stop ``clk`` of an idle slice.
Every state holds through a stopped ``clk``.
The slice raises ``status_clk_req`` (on ``hclk``) while it needs ``clk``
for its crossings, and the top must then run ``clk`` until the request
falls.

Resets and power-on
===================

At power-on both ``rst_n`` and ``hresetn`` must be asserted together for
at least four cycles of each clock, with both clocks running, so that the
configuration is reset.
``rst_n`` may be asserted at any time, asynchronously; the slice
synchronizes both of its edges.
``hresetn`` follows the AHB-Lite rules and is synchronous to ``hclk``.
A reset of one domain alone keeps the configuration and the coefficient
stores, and the interface specification lists what each reset shows at
the ports.

The distributor must treat every block that was in flight when ``rst_n``
fell, including beats that transferred in the up to three ``clk`` cycles
before ``in_ready`` fell, as lost.

Programming a set
=================

1. Wait for STATUS.main_ready, and clear ``set_broken`` if it is set.
2. Write SET_LENGTH, LENGTH[L] and SHIFT[L] of all nine lengths, and the
   N/4 coefficient words of the set's length (five slots each).
3. Write COMMIT.
4. Send the next block with ``in_switch`` set.
5. Wait for STATUS.locked to clear before writing the next set.

The reference model's ``pack_set`` produces this sequence for a given
filter response.

Port timing
===========

The port budgets are those of the specification, taken from the mean clock
arrival at the slice's registers:

.. table:: Port budgets

   ================  ==============  =========  =======
   interface         clock           budget     load
   ================  ==============  =========  =======
   input stream      clk             355 ps     10 fF
   output stream     clk             400 ps     20 fF
   AHB-Lite, status  hclk            1.25 ns    10 fF
   scan (shift)      clk, hclk       2.0 ns     10 fF
   ================  ==============  =========  =======

Every input is assumed driven by a ``BUFx4_ASAP7_75t_R``.

Outline
=======

The outline follows from the synthesis of the frozen RTL at 52%
utilization with the macros counted, and an aspect of 1.6:1.
It is fixed with the RTL freeze.

.. table:: Outline

   =======================  ==========================================
   item                     value
   =======================  ==========================================
   standard cells           16,683.7 um2 (127,230 cells, before scan)
   macros                   5,056.1 um2 (eight banks, two stores)
   core                     258.768 x 162.000 um, 41,920.4 um2
   die                      260.928 x 164.160 um, 42,833.9 um2
   starting utilization     51.9%
   =======================  ==========================================

The core width is rounded up to 0.432 um and its height to two rows
(0.54 um), which puts the starting utilization just under 52%.

Power
=====

The DSP top places its supply pads on a 50 um pitch over the slice.
Each rail of the slice is fed at its M9 straps, which are its supply pins,
at points 50 um apart along every strap of that rail.
The slice's static drop is held to 3% per rail with that feed; the top's
own drop adds to it.
