===============================
Beechwood-CDEQ design review
===============================

Each row is a fault in the plan of the slice, shown by a concrete case,
with its fix and the test or run that covers it.
Rows marked "architecture change" were found later, in work on the
specification or from a second reading of the plan, and are written up the
same way.

.. table:: Findings

   =====  ==========================================  ========  ==========================================  ================================
   id     failing case                                severity  fix                                         covered by
   =====  ==========================================  ========  ==========================================  ================================
   CD-1   1,024-point block A (V = 256) followed by   serious   each buffer latches N, overlap, shifts and  bench run switch
          switch block B (V = 384): A drains with               set at forward start, and the drain uses
          B's overlap and output shift                          that copy
   CD-2   a switch block swaps to a half-written set  serious   a COMMIT written last marks the shadow      bench runs switch and ahb
          while the write FIFO is momentarily empty;            ready; a switch block waits for it; the
          two switch blocks swap back                           swap and either reset clear it
   CD-3   a read with ``clk`` gated never ends, and   serious   ``status_clk_req`` runs ``clk`` while the   bench run hreset
          ``hresetn`` resets only one FIFO end                  crossings need it; main-domain accesses
                                                                end with ERROR until the main end reports
                                                                its reset done
   CD-4   an AHB write in the first cycle after       serious   the ``hclk`` logic takes ``hresetn``        bench runs ahb and hreset
          ``hresetn`` is lost with OKAY                         directly as a synchronous reset
   CD-5   a lone ``rst_n`` returns set 0 with reset   serious   the configuration resets only when both     bench run mreset
          tables while set 1 was active                         resets are asserted together, judged on
                                                                ``hclk`` from views of the two resets
                                                                delayed alike
   CD-6   an RVT clock tree reaches about 365 ps      serious   SLVT tree and clock gates, clock wire RC    make clock-report on
          against the 350 ps cap; the first routed              on M5, gates split at 40 registers, the     release-1.3's final database:    
          LVT tree read 394.3 ps at SS                          flow's own padding of early branches,       332.1 ps at SS (run records
                                                                leaves clustered by three gates or six      "Clock insertion delay trials",
                                                                registers, leaf nets on M4 to M7            "Clock leaves on the clock
                                                                                                            layers" and "Release 1.3")
   CD-7   M6 and M8 both run east-west, so the mesh   serious   vertical M7 straps                          power grid stage
          joins the grid only by chance                                                                     (``check_power_grid``)
   CD-8   at 480 points e = N/4 needs +1.0, which     moderate  exact rotations at multiples of N/4; a      bench run lengths, model tests
          Q1.11 cannot hold; the conjugate of -2048             twiddle is carried at 13 bits and
          wraps                                                 conjugated there
   CD-9   the first block after reset must be         moderate  the input and output stages own copies of   bench run mreset
          written before any transform starts, with             the bank map
          the address generator stopped
   CD-10  with ``out_ready`` only registered a beat   moderate  ``out_ready`` and ``hready`` steer their     bench runs short and random
          goes out twice or the rate halves                     output registers through a skid buffer
   CD-11  ``in_ready`` accepts a beat that the reset  moderate  superseded by CD-15: the main reset         bench run mreset
          logic then discards                                   reaches every register and both stream
                                                                flags on one ``clk`` edge
   CD-12  one feed point per 50 um over the bank      moderate  M8 and M9 straps at 2.0 um, M8 at half the  IR analysis of release-1.3    
          cluster reads about 4.8% of drop; run                 M9 pitch, M9 fed along its straps at the    (2.72% VDD, 1.94% VSS) and runs
          flow-full read 4.25% at the banks, taken              top's pad pitch                             ir-calib and ir-regrid (run
          mostly in M9 between feed points                                                                  record "Static drop at the
                                                                                                            banks")
   CD-13  the reason for one engine and the drain     moderate  the single-port store limits the engine     model schedule check, bench run
          and refill time were misstated                        count; stream words move one at a time;     workload
                                                                the model checks drain and refill
   CD-14  an inverse pass with twiddles after the     serious   the inverse multiplies each operand by the  model tests, bench run lengths
          butterfly needs, for the outputs of one               conjugate twiddle ahead of its butterfly
          butterfly, exponents E0 + mD (two base                (decimation in time), with the engine's
          values), not the powers m e of one base               multiplier and butterfly swapped by a
          twiddle; at 1,024 points the second                   static select; architecture change
          inverse pass needs W^(16 a + ...) for
          four outputs from one coefficient read
   CD-15  ``rst_n`` falls 100 ps before a ``clk``     serious   two more ``clk`` flops after the reset      bench run mreset; crossings
          edge; flops with different path delays                synchronizer; ``in_ready`` and
          take the reset on different edges and a               ``out_valid`` are cleared on the edge the
          shadow write lands at a half-cleared                  logic enters reset; architecture change
          address
   CD-16  after a commit the fabric loads the next    serious   shadow writes and commits end with ERROR    bench run ahb
          set; 100 writes land in the ready shadow              from the commit until the swap is seen in
          and the switch block uses a mixed set                 ``hclk``; architecture change
   CD-17  ``rst_n`` alone on a clock-gated slice:     serious   ``status_clk_req`` is high from either      bench run mreset
          the synchronizer cannot release without               reset until the main end reports done;
          ``clk``, accesses end with ERROR, and                 ``rst_n`` is captured on the ``hclk``
          ``status_clk_req`` stays low for ever                 side; architecture change
   CD-18  a lone ``rst_n`` drops five acknowledged    serious   sticky ``set_broken``; commits end with     bench run mreset
          writes in the FIFO; the next commit                   ERROR until the fabric clears it and
          accepts an incomplete set                             rewrites the set; architecture change
   CD-19  a read of a coefficient right after 16      serious   reads pass through the write FIFO, in       bench run ahb
          back-to-back writes overtakes five of them            order with the writes; architecture
          and returns the old value                             change
   =====  ==========================================  ========  ==========================================  ================================

Sound as planned
================

These parts of the plan were worked through and showed no fault: the cycle table
and the 2,720-cycle transform at 1,024 points, the bank map (no conflict
and exactly N/16 words per bank at every length, pass and beat), the
natural-order output of the in-place forward and reverse-order inverse
transforms, one coefficient read per cycle for twiddles and the filter
pass, the macro area and outline, pin counts per edge, the 14-stage pass
latency, and scan shift with no chain changing clock.
