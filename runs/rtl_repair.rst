RTL repair after release 1.3
============================

Release 1.3's RTL (frozen at 77220f0) had four faults, and the repair of
the last one opened a fifth hazard, which was repaired with it.
Commit e95a251 holds the RTL repair, the crossing entries made true of it
and the race test; b0c457b the documents and the FIFO crossing entry;
9e7a855 the scan insertion's marking of the new synchronizer.

Faults and repairs
------------------

.. table:: Faults of release 1.3's RTL

   =========================  ==================================  ===========================================
   fault                      cause                               repair
   =========================  ==================================  ===========================================
   input stream hangs when    ``in_ready``'s next value counted   the beat counts as taken only when
   ``in_valid`` comes every   this cycle's ``in_ready`` as a      ``in_valid`` is high with ``in_ready``
   other cycle                taken beat                          (``in_valid`` selects between two
                                                                  precomputed terms of the count and the
                                                                  FIFO room)
   a lone ``rst_n`` shortly   the main domain saw ``hresetn``     the overlap is judged on ``hclk`` from a
   after a lone ``hresetn``   through an ``hclk`` flop and a      plain two-flop synchronizer of ``rst_n``
   resets the configuration   ``clk`` synchronizer, later than    and two flops on ``hresetn``, views that
                              it saw its own reset                lag the ports alike for both edges, and
                                                                  taken into ``clk`` by a synchronizer
   two stream breaks a beat   each event flipped the error        each toggle changes at most once in four
   or two apart leave         toggle, and two flips within one    ``clk`` cycles, events merged meanwhile
   ``err_stream`` clear       ``hclk`` period cancel
   ``set_broken`` misses an   ``main_copy`` fell asynchronously   ``main_copy`` passes two plain ``hclk``
   ``rst_n`` whose fall       into both ``xreq`` and              flops, so every ``hclk`` register sees
   reaches ``xreq`` first     ``set_broken``                      one synchronous view
   stale FIFO words after a   with ``main_copy`` later, the main  after its reset the main end waits until
   short ``rst_n`` (opened    end could leave its reset before    its synchronizer, past the reset value,
   by the repair above)       the fabric end raised ``xreq``      shows ``xreq`` (not in the test mode)
   =========================  ==================================  ===========================================

The first version of the last repair also waited in the test mode, where
the fabric end's capture of ``rst_n`` is bypassed, and the bench run
``mreset`` failed on it (``status_clk_req still high after 2000 hclk
cycles`` after the test-mode reset).
The wait is therefore off while ``test_mode`` is high.

Tests
-----

Each new test was run on the RTL of 15b283f (before the repair) and on
the repaired RTL.
The stale-word test was run on a copy of the repaired RTL without the
wait, since the RTL before the repair did not have the hazard.

.. table:: New tests, before and after the repair

   ============================  ===================================  ====================================  ========
   test                          before                               after                                 run
   ============================  ===================================  ====================================  ========
   bench ``pace``                block 0 stuck at input beat 63       passes                                bench
   bench ``resets``              25 errors, tables read 0,            passes                                bench
                                 ``status_active_set`` 0
   bench ``breaks``              9 errors (6 one-beat and 3 two-beat  passes                                bench
                                 pairs lost ``err_stream``)
   bench ``pulse``               without the wait: 8 errors, stale    passes                                bench
                                 writes replayed into LENGTH[3]
   ``make race``                 5 of 60 trials fail (offsets 0.03,   60 of 60 pass                         own
                                 0.025 and 0.01 ns)
   ============================  ===================================  ====================================  ========

The four bench tests share entries of the bench's plusargs with older
runs, because the sign-off tool allows twelve entries.
``breaks`` also sweeps a pair of ``in_first`` breaks one beat apart
across the sixteen phases of ``clk`` against ``hclk``, so that a hold
shorter than one ``hclk`` period is caught wherever it loses the pair.
A copy of the RTL with bit 1 of every flag's hold count stuck at 0 fails
``breaks`` at eight places.

The sign-off's mutant run (``--only lock,design,bench,coverage,mutants``)
passes, 28 of 30 and 19 of 20, with one survivor in the new logic:

.. code-block:: text

   survivor 3 (all): rtl/cfg_regs.sv:395: bit 1 of 'error_hold[flag]' stuck
   at 0 in 'error_hold[flag] - 2'd1', in the logic of u_cfg_regs.error_hold

The mutated copy is that of ``err_overlap``'s hold, whose events come only
when the engine takes a block, hundreds of cycles apart, so a shorter
hold changes no port.
No test can catch it, and it stays a listed survivor.

The crossing check on e95a251's synthesized netlist with scan flops
(``signoff run --only crossings`` with the flow variable pointing at a
folder that holds that netlist and database) first failed on the Gray
pointers of the write FIFO:

.. code-block:: text

   fail synchroniser/u_ahb_if.u_fifo.wr_gray: ... logic between stage 1
   (u_ahb_if.u_fifo.gen_sync[0].u_wr_gray_sync.first) and
   u_ahb_if.u_fifo.gen_sync[0].u_wr_gray_sync.q takes u_cfg_regs.xreq_seen
   (a clear or an enable goes under gated_by)

``xreq_seen`` holds the main end's clear of those synchronizers after its
reset, so it joined that entry's clears (b0c457b), and the check then
passed, 12 of 12.

Scan insertion did not mark ``u_ahb_if.u_main_view.first``, the new
synchronizer of ``rst_n``, as a first stage, because synthesis keeps the
synchronizer's tied-off reset as an AND gate with a tie cell in front of
its D pin.
9e7a855 traces through such gates; on e95a251's scan database the marks
gain exactly that flop (93 to 94).

Layout run
----------

``release-1.4-try`` is ``make signoff FLOW_THREADS=12`` from a clean
checkout of e95a251 with an empty build folder, started at 17:39.
It was stopped at 21:24, early in detailed routing, because the rest of the
flow and the sign-off could not end within the working session.

.. table:: Stages of release-1.4-try

   ==============================  ========  =========  =========  ========
   stage                           time      WNS (ps)   hold (ps)  cells
   ==============================  ========  =========  =========  ========
   synthesis                       10 min    --         --         130,568
   floorplan, grid, scan flops     15 min    --         --         --
   placement and repair            122 min   +20.0      +10.0      128,814
   scan stitching                  5 min     --         --         --
   clock tree and repair           18 min    +20.2      +10.0      131,382
   global route and repair         39 min    +6.2       +6.6       132,313
   ==============================  ========  =========  =========  ========

Times are from the files' time stamps, and slacks are the flow's own
(setup at SS, hold at FF, mission mode, global-route parasitics).
Global routing ended with no overflow.
The figures lie near ``repeat-1.3``'s (+20.1, +19.9 and +8.8 ps of setup
after the same stages, 130,522 cells after synthesis), so the repair
costs no timing that these stages show.
Every stage took two to three times as long as in ``repeat-1.3``
(placement 63 min, global route 12 min there).
Bench builds and mutant runs of up to five cores ran beside the
placement; whether they or the machine caused the difference was not
measured.
The stitched hclk chain (492 flops) ends on a FIFO word register, not on
``u_ahb_if.u_main_view.first``, and no chain end was moved, so the
scan marking that 9e7a855 adds would not have changed this stitch.

Not run
-------

The repaired RTL has no layout: no detailed routing, ECO stage, GDS,
whole sign-off run, own checks of a final database or hand-off views.
The integration notes keep release 1.3's figures.
