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

Layout runs
-----------

``release-1.4-try`` is ``make signoff FLOW_THREADS=12`` from a clean
checkout of e95a251 with an empty build folder, started at 17:39.
It was stopped at 21:24, early in detailed routing, because the rest of the
flow and the sign-off could not end within the working session.
``release-1.4`` went on from its build folder at 23:37: the checkout moved
to ef3bde6, and ``make signoff FLOW_THREADS=12`` started again at
detailed routing from the global-routed database.

Between the two commits the flow's only changed input is
``flow/scan.tcl`` (9e7a855); the RTL, the file list, the constraints and
every other flow script are equal.
ef3bde6's scan insertion, run on ``release-1.4-try``'s grid database,
wrote a database that differs from the run's in exactly one byte
(``cmp -l``), the synchronizer mark of ``u_ahb_if.u_main_view.first`` (0
in the run, 1 now; ``synchronizer_first_stages`` 93 against 94).
Only the stitch stage reads that mark, when it moves a chain end off a
first stage, and this stitch moved no end, so the stages after scan
insertion were kept, and their databases carry the old mark.
The checkout's file times were set back before the restart, so that make
kept the stages whose inputs had not changed in content.
A ``make signoff`` from a clean checkout of ef3bde6 was started as well
and stopped in synthesis, because at this machine's speed the whole flow
and sign-off take about ten hours (the stage times below), more than a
working session.

.. table:: Stages of release-1.4-try and release-1.4

   ==============================  ========  ==========  =========  =========  ========
   stage                           time      peak (GB)   WNS (ps)   hold (ps)  cells
   ==============================  ========  ==========  =========  =========  ========
   synthesis                       10 min    --          --         --         130,568
   floorplan, grid, scan flops     15 min    --          --         --         --
   placement and repair            122 min   --          +20.0      +10.0      128,814
   scan stitching                  5 min     --          --         --         --
   clock tree and repair           18 min    --          +20.2      +10.0      131,382
   global route and repair         39 min    --          +6.2       +6.6       132,313
   detailed route, fill, RC        205 min   44.8        -8.9       +4.8       132,313
   ECO: repair and swaps           15 min    --          +6.3       +4.8       --
   ECO: reroute, RC, swaps         88 min    43.6        +6.6       +4.8       132,347
   ==============================  ========  ==========  =========  =========  ========

The first six rows are ``release-1.4-try``'s, the rest ``release-1.4``'s.
Times are from the files' time stamps, the router's peak is its own
high-water mark, and slacks are the flow's own (setup at SS, hold at FF,
mission mode, global-route parasitics up to global routing and OpenRCX
after).
Global routing ended with no overflow, and detailed routing converged in
seven passes (26,343, 2,862, 1,647, 26, 4, 4 and 0 violations).
The figures lie near ``repeat-1.3``'s (+20.1 ps after placement, +8.8 ps
after global routing and -7.1 ps after detailed routing), so the repair
costs no timing that these stages show.
Every stage took two to three times as long as in ``repeat-1.3``
(placement 63 min, global route 12 min and detailed route 88 min there).
Bench builds and mutant runs ran beside ``release-1.4-try``'s placement,
but nothing else ran beside ``release-1.4``'s detailed routing, which
still took 2.3 times as long, so the machine is the likely cause.
The stitched hclk chain (492 flops) ends on a FIFO word register, not on
``u_ahb_if.u_main_view.first``.

The ECO stage's repair round, on the routed parasitics, found 39 pins
over the slew margin and four setup endpoints (-8.9 ps).
It resized 10 cells and inserted 19 buffers for slew, placed 15 span
buffers and changed 13 cells (12 of them to a faster flavour) for setup,
which left +6.3 ps of setup and +4.8 ps of hold, with 73 nets to route
again; the threshold-voltage swaps then swapped nothing.
The reroute's first attempt stopped after two passes (1,262 and 66
violations) on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_butterfly/combine_slot\[1\].combine_part\[1\].combine_tree/_241_/A does not have access point

The stage's script then removed that net's wires and routed again, as it
is written to do.
The second attempt fell to 66 violations by its fourth pass (1,328, 132,
82 and 66) and held exactly 66 until the router gave up after pass 60,
so the ECO database has 66 violations:

.. table:: Violations left by the ECO reroute (last pass)

   ========================  =====
   kind                      count
   ========================  =====
   short                     9
   metal spacing             13
   end-of-line keep-out      14
   end-of-line spacing       4
   cut spacing table         10
   recheck                   16
   ========================  =====

They lie on M2 to M5 and in the vias between them, on about thirty nets:
nets of the new buffers (``span_net25556``, ``u_round_sat/span_net25565``,
``net25542`` and others), nets next to them (``net23099``,
``net23115``, ``u_bank_xbar/_00847_``, ``bank_rd_data[481]``), and the
supply rails.
In ``repeat-1.3`` the same stage routed its repair to no violation.
The stage's extraction and second swaps ran on after it and read +6.6 ps
of setup, +4.8 ps of hold at FF and +2.1 ps of hold in the shift mode,
with 132,347 cells and no second swap, and the final database followed,
but a database with routing violations cannot be signed off.

The crossing check alone on that final database and its netlist
(``crossings-1.4-final``, ``signoff run --only crossings`` in the build
folder, with its own output folder) passed, 12 of 12, in 132 s; routing
violations do not change the netlist that it reads.
``make signoff`` went on to the whole sign-off run on the same database,
which was stopped unfinished at the end of the working session, as was a
gate-level bench run alone (``--only gatesim``) beside it.
By then the whole run had passed ``lock``, ``size``, ``placement``,
``design``, ``structure``, ``grid``, ``crossings`` (12 of 12), ``equiv``,
``bench`` (16 of 16), ``coverage``, ``lvs`` and ``macros``; ``routing``,
``drc``, the timing checks, ``rtl``, ``gatesim``, ``mutants`` and the rest
had not ended, and ``routing`` and ``drc`` cannot pass on this database.

Not run
-------

Release-1.4's database was not signed off: the ECO stage's reroute left
66 violations, and no whole sign-off run, own checks of a final database
or hand-off views were finished on it.
Its routed database was carried on, with a further repair of the return
toggles, in the run record "Return toggles and release 1.5", which also
gives the cause of the 66 violations.
