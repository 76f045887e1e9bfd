ABC script at synthesis
=======================

The first trial synthesis of the whole slice mapped its logic with ORFS's
ABC area script and gave 199,568 cells, of which 44,535 were buffers and
inverters.
That is four times the specification's planned size of 50,000 cells.

Two runs then compared the ABC scripts on the same RTL, both with the stock
full-adder map.

.. table:: Synthesis, ABC script

   ===========  ========  ==========  ======  =========  ================
   ABC script   cells     area um2    BUF     INV        logic cells
   ===========  ========  ==========  ======  =========  ================
   area         140,174   20,968      13,668  36,176     90,197
   speed        122,196   19,175      13,549  30,196     78,318
   ===========  ========  ==========  ======  =========  ================

Areas include the ten macros (5,056 um2).
The speed script gave fewer cells and less area, so the flow uses it
(``ABC_AREA = 0``).
The stock full-adder map found only 16 full adders in either run, and unit
placements of the butterfly showed its carry-save stages 181 ps slower with
it, so the flow leaves the adder map out.

The synthesis of record (``make synth``, speed script, no adder map) gives
127,687 cells and 21,614 um2 with the macros.
Not checked here: timing of either script after placement.
