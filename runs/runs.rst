====
Runs
====

Every run of the flow that decided something, failed ones too.
Slacks are at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF).
Areas are standard cells without the macros.

.. table:: Runs

   ===================  ==================  =========  ========  =========  ======  ======  ======  ==========================================
   run                  stage reached       WNS (ps)   TNS (ns)  hold (ps)  ovfl    DRC     area    record
   ===================  ==================  =========  ========  =========  ======  ======  ======  ==========================================
   synth-area-script    synthesis           --         --        --         --      --      15,912  ABC script at synthesis
   synth-speed-script   synthesis           --         --        --         --      --      14,119  ABC script at synthesis
   synth                synthesis           --         --        --         --      --      16,558  ABC script at synthesis
   place-plain          global placement    -1,509     -1,315    --         --      --      16,661  Timing-driven global placement
   place-first          detailed placement  -45.2      -1.87     +10.0      --      --      17,614  First placement with timing repair
   place-second         detailed placement  +20.0      0         +10.0      --      --      17,544  Placement with registered mux selects
   ci                   detailed placement  -1,672     -693      --         --      --      17,571  Placement without repair
   cts-trial-stock      clock tree          -16.3 (a)  --        --         --      --      --      Clock tree trials on the second placement
   cts-trial-split      clock tree          +20.8      0         +10.0      --      --      18,789  Clock tree trials on the second placement
   flow-first           global route        -60.8 (b)  -0.06     +10.0      26,402  --      18,869  First full flow run
   flow-first-grid      detailed route (d)  -17.9 (c)  -0.02     +9.3       0       --      18,906  First full flow run
   cts-balance          clock tree          +20.3      0         +10.0      --      --      18,518  Macro clock buffers and clock balancing
   flow-freeze (e)      detailed route      -7.3       -0.07     -5.3       0       39,045  18,891  Frozen RTL to detailed routing
   flow-clean (f)       detailed route      +13.1      0         +7.0       0       30,815  18,564  Frozen RTL to detailed routing
   cts-exp2             clock tree          +17.2      0         +10.0      --      --      18,481  Clock insertion delay trials
   cts-exp3             clock tree          --         --        --         --      --      --      Clock insertion delay trials
   cts-exp4             clock tree          --         --        --         --      --      --      Clock insertion delay trials
   cts-exp5             clock tree          --         --        --         --      --      --      Clock insertion delay trials
   rtl-base             floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-memories         floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   cts-lvt-rebalance2   clock tree          --         --        --         --      --      --      Clock insertion delay trials
   cts-slvt-rebalance2  clock tree          +2.0       0         +10.0      --      --      18,456  Clock insertion delay trials
   flow-full (g)        detailed route      -18.1      -0.21     -8.3       0       31,875  18,572  Clean build to GDS with one routing pass
   ir-calib             IR check            --         --        --         --      --      --      Static drop at the banks
   ir-regrid            IR check            --         --        --         --      --      --      Static drop at the banks
   cts-leaf4            clock tree          +19.8      0         +10.0      --      --      --      Clock insertion delay trials
   cts-leaf4-feed       clock tree          +20.1      0         +10.0      --      --      18,463  Clock insertion delay trials
   close-place          detailed placement  +21.5      0         +10.0      --      --      17,761  Timing-driven global placement
   close-place-plain    detailed placement  +14.1      0         +10.0      --      --      18,287  Timing-driven global placement
   flow-close (h)       detailed route      +5.4       0         +3.6       0       0       18,586  Closure build
   synth-opt-hier       synthesis           --         --        --         --      --      14,728  Comparison with the RTL and memory mapping
   eco-trial (i)        ECO reroute         --         --        --         --      2,368   --      Clock leaves on the clock layers
   close-2 (j)          detailed route      -40.9      -0.74     -1.7       0       0       18,612  Clock leaves on the clock layers
   swap-trial (i)       ECO swaps           +0.1       0         -1.7       --      --      18,612  Clock leaves on the clock layers
   drt-base (i)         ECO reroute         --         --        --         --      --      --      Clock leaves on the clock layers
   drt-retry (i)        ECO reroute         --         --        --         --      2,279   --      Clock leaves on the clock layers
   drt-ndr (i)          ECO reroute         --         --        --         --      0       --      Clock leaves on the clock layers
   close-3 (j)          ECO swaps           +7.4       0         +0.3       0       0       18,612  Clock leaves on the clock layers
   close-4 (k)          ECO swaps           +4.1       --        +5.2       --      --      18,851  Clock leaves on the clock layers
   clean-a (l)          global placement    --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-a                floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-a2               floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   synth-fsm            floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   synth-opt-hier-fsm   floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-x                stitching           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-c                floorplan           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-cs               stitching           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   release-1.0 (m)      ECO swaps           +4.8       0         +2.4       0       0       18,831  Release 1.0
   record-1.0           sign-off            +4.8       0         +2.4       --      0       18,831  Release 1.0
   release-check-1.0    sign-off            +4.8       0         +2.4       --      0       18,831  Release 1.0
   eco-slew-probe       ECO probe           --         --        --         --      --      --      ECO repair round on the release database
   eco-1 (n)            ECO reroute         +12.0      0         +2.4       --      0       18,832  ECO repair round on the release database
   eco-2 (n)            ECO reroute         +12.4      0         +2.4       --      0       18,834  ECO repair round on the release database
   record-1.1           sign-off            +12.4      0         +2.4       --      0       18,834  ECO repair round on the release database
   release-check-1.1    sign-off            +12.4      0         +2.4       --      0       18,834  ECO repair round on the release database
   rtl-placed           placement           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-stitched         stitching           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-unlink           stitching           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   rtl-dead             stitching           --         --        --         --      --      --      Comparison with the RTL and memory mapping
   dead-grt             global route        -5.2       -0.02     +9.1       0       --      18,359  Comparison with the RTL and memory mapping
   dead-route           detailed route      -4.2       -0.02     +0.4       0       0       18,359  Comparison with the RTL and memory mapping
   dead-eco             ECO reroute         +7.8       0         +2.4       --      0       18,604  Comparison with the RTL and memory mapping
   record-dead          sign-off (part)     --         --        --         --      --      --      Comparison with the RTL and memory mapping
   release-1.2-cut      ECO reroute         +3.5       0         +5.0       0       0       18,386  Release 1.2
   release-1.2 (o)      ECO reroute         -1.2       -0.00     +2.6       0       0       18,601  Release 1.2
   trim-probe           ECO probe           +5.7       0         +0.6       --      --      18,357  Release 1.2
   release-1.2-eco (o)  ECO swaps           +5.7       0         +2.6       --      0       18,601  Release 1.2
   release-check-1.2    sign-off            +5.7       0         +2.6       --      0       18,601  Release 1.2
   grt-probe            global route        -24.9      -0.09     +5.1       0       --      18,355  Release 1.3
   release-1.3 (p)      ECO reroute         +3.1       0         +4.6       0       0       18,622  Release 1.3
   release-check-1.3    sign-off            +3.1       0         +4.6       --      0       18,622  Release 1.3
   record-1.3           sign-off            +3.1       0         +4.6       --      0       18,622  Release 1.3
   repeat-1.3 (q)       ECO reroute         +3.9       0         +3.3       0       0       18,593  Repeat of release 1.3
   grt-repeat-a         global route        +8.8       0         +9.6       0       --      18,348  Repeat of release 1.3
   grt-repeat-b         global route        +8.8       0         +9.6       0       --      18,348  Repeat of release 1.3
   release-check-r1.3   sign-off            +3.9       0         +3.3       --      0       18,593  Repeat of release 1.3
   release-1.4-try (r)  global route        +6.2       0         +6.6       0       --      18,442  RTL repair after release 1.3
   crossings-1.4        crossing check      --         --        --         --      --      --      RTL repair after release 1.3
   release-1.4 (s)      ECO reroute         +6.6       0         +4.8       --      66      18,446  RTL repair after release 1.3
   crossings-1.4-final  crossing check      --         --        --         --      --      --      RTL repair after release 1.3
   release-1.5-try (t)  ECO reroute         --         --        --         --      63      --      Return toggles and release 1.5
   release-1.5 (u)      ECO reroute         +6.6       0         +4.8       --      0       18,447  Return toggles and release 1.5
   release-1.5 (v)      sign-off            -1,242     --        +6.3       --      0       18,691  Return toggles and release 1.5
   slack-1.5            timing checks       +6.6       0         +6.3       --      --      --      Return toggles and release 1.5
   release-1.6 (w)      ECO reroute         +6.6       0         +4.8       --      0       18,447  Test-mode toggle clear and release 1.6
   record-1.6 (x)       sign-off            +6.6       0         +6.3       --      0       18,691  Test-mode toggle clear and release 1.6
   release-1.6 (x)      sign-off            +6.6       0         +6.3       --      0       18,691  Test-mode toggle clear and release 1.6
   clean-1.6 (y)        clock tree          +20.1      0         +10.0      --      --      18,439  Test-mode toggle clear and release 1.6
   ===================  ==================  =========  ========  =========  ======  ======  ======  ==========================================

The letters mark runs that ended early or were judged apart:
run (a) was stopped during hold repair, run (b) is timed after the clock
tree because its global routing did not converge, run (c) is the first
run's tree on the thinned bank grid after repair on global-route
parasitics, whose overflow is counted after the extra iterations (11,528
in the first pass), and (d) marks detailed routing stopped at 20% of the
first iteration, for time.
Run (e) is the frozen RTL's run at 6e20cfd, timed at global route; its
detailed routing left 39,045 violations after the first pass and was
stopped in the second, and its global-routed database was streamed to
GDS as ``flow-grt`` for the whole sign-off run.
Run (f) is the clean build at 70c60bf, with the clock stage's macro
buffers and balancing, continued at 5a316c8 (global routing with more of
M2 and M3 held back) and detail routed at d81e7fa until the machine was
replaced during the second pass; its timing columns are from global
route.
Run (g) is the clean build at d81e7fa with detailed routing bounded to
its first pass; its timing columns are from the flow's own report on the
routed database, and ``whole-full`` is the whole sign-off run on it.
Run (h) is the clean build at 877eecd with detailed routing run to
convergence; its timing columns are from the flow's own report on the
routed database, before the ECO stage, whose repair failed in its reroute
(the final database is the routed one); the partial sign-off runs
``close-timing``, ``close-layout`` and ``close-decks`` judged that final
database.
Runs (i) are trials of the ECO stage in a scratch folder, ``eco-trial``
with the ECO scripts of 81e20cd and the others with those of a82a13c on
``close-3``'s or ``close-2``'s routed database (``drt-ndr`` took the rule
off in its own preparation, which the route script does since 0d278b8):
``eco-trial``
is the repair round with its reroute on ``flow-close``'s routed database,
stopped after its second pass (DRC is the router's count there),
``drt-base`` a single routing pass on ``close-3``'s routed database with
one net's wires removed, which stopped on DRT-1231, ``drt-retry`` the
ECO stage's route script on the same database, ``drt-ndr`` the same with
the clock nets' non-default rule taken off, and ``swap-trial``
the threshold-voltage swaps on ``close-2``'s routed database.
Runs (j) go on from ``flow-close``'s stitched database (the clock stage
rebuilt the same tree), ``close-2`` with the scripts of 81e20cd, which
routed every net again without timing for the clock guides, and
``close-3`` with those of a82a13c, which route only the clock nets again.
Their timing columns are the flow's own after extraction, ``close-3``'s
after the swaps; ``whole-close2`` and ``whole-close3`` are the whole
sign-off runs on them.
Run (k) goes on from ``flow-close``'s stitched database with the
scripts of 5999d54; its timing columns are those that its whole sign-off
run printed, and its reports were lost with the machine.
Run (l) is the clean build of 5999d54, stopped in global placement once
its floorplan database had shown the last comparison points that
synthesis made; the ``rtl-*`` and ``synth-*`` runs are the comparison
with the RTL on a floorplan or stitched database, without a layout.
Run (m) is ``make signoff`` from a clean checkout of d9fbe95; its setup
and hold columns are the whole sign-off run's (setup at SS, hold at FF,
both modes), its area is the sign-off's cell area, and ``record-1.0`` and
``release-check-1.0`` are the recording and release sign-off runs on its
final database.
Runs (n) take ``release-1.0``'s build folder through detailed routing and
run ``make signoff`` again from the ECO stage on, with the scripts of
295e5e5 (``eco-1``) and 55f3891 (``eco-2``); their timing columns are
their whole sign-off runs', and their area is the sign-off's cell area.
``record-1.1`` and ``release-check-1.1`` are the recording and release
sign-off runs on ``eco-2``'s final database with the pending list of
694ba0c, and ``eco-slew-probe`` timed ``release-1.0``'s final database on
the sign-off's SPEF and tried ``repair_design`` on it without writing.
``rtl-placed``, ``rtl-stitched``, ``rtl-unlink`` and ``rtl-dead`` are the
comparison with the RTL on ``release-1.0``'s placed database, on its
stitched one, on the stitched one with the dead flops' scan links undone,
and on its placed database stitched by the stage of fd25a5b;
``dead-grt`` takes that placed database through stitching, the clock tree
and global routing at 694ba0c, with the flow's own timing and area, and
``dead-route`` goes on from it through detailed routing;
``dead-eco`` goes on from ``dead-route`` with ``make signoff`` from the
ECO stage on, and its timing columns and area are its whole sign-off
run's; ``record-dead`` renewed the record's endpoint and exception
figures from its final database.
Run (o) ``release-1.2`` is ``make signoff`` from a clean checkout of
3724f27; its timing columns and area are its whole sign-off run's, and
``release-1.2-eco`` takes its build folder through detailed routing and
runs ``make signoff`` again from the ECO stage on with the scripts of
799e548; ``release-check-1.2`` is the release sign-off run on its final
database.
``release-1.2-cut`` is the same build from a clean checkout of 3f16abd,
cut off by the machine's shutdown during its whole sign-off run, with the
flow's own timing and area after its ECO stage.
``trim-probe`` ran the second round of swaps and the extraction on
``release-1.2``'s ECO database outside its build folder, with the flow's
own timing and area.
Run (p) ``release-1.3`` is ``make signoff`` from a clean checkout of
63e4b41; its timing columns and area are its whole sign-off run's, and
``release-check-1.3`` is the release sign-off run on its final database,
and ``record-1.3`` the recording run on it.
``grt-probe`` ran the global-route stage on ``release-1.2``'s clock-stage
database on three threads outside any build folder, with the flow's own
timing and area.
Run (q) ``repeat-1.3`` is ``make signoff`` from a clean checkout of
5ae66a8 on a replaced machine; its timing columns and area are its whole
sign-off run's, and ``release-check-r1.3`` is the release sign-off run on
its final database.
``grt-repeat-a`` and ``grt-repeat-b`` ran the global-route stage on
``repeat-1.3``'s clock-stage database on three threads outside any build
folder, with the flow's own timing and area.
Run (r) ``release-1.4-try`` is ``make signoff FLOW_THREADS=12`` from a
clean checkout of e95a251, the repaired RTL; it was stopped in detailed
routing, and its columns are the flow's own after global routing.
``crossings-1.4`` is the sign-off's crossing check alone on
``release-1.4-try``'s scan database of e95a251, which failed on the FIFO
pointers and passed, 12 of 12, with b0c457b's entry.
Run (s) ``release-1.4`` is ``make signoff FLOW_THREADS=12`` at ef3bde6
in ``release-1.4-try``'s build folder, restarted at detailed routing;
its slacks and area are the flow's own after the ECO stage's reroute and
extraction, and its DRC count is the ECO reroute's, whose last pass left
66 violations; ``crossings-1.4-final`` is the crossing check alone on its
final database, which passed, 12 of 12.
Runs (t) and (u) continued ``release-1.4``'s build folder from its routed
database with the return-toggle repair made as an ECO in the ECO stage.
``release-1.5-try`` (at 191eee5) was stopped in the reroute, which held
63 violations through its second route in one session; ``release-1.5``
(reroute at 9ac5440) routed every attempt in a session of its own, and
its columns are the flow's own after the ECO stage.
Row (v) is the whole sign-off run inside ``release-1.5``'s ``make
signoff`` at 742b045, whose WNS is the shift mode's (+6.6 ps in the
mission mode) and whose area counts every placed standard cell, as the
sign-off does; ``slack-1.5`` is its timing checks alone with 6ac1583's
shift constraints.
The two stopped attempts of the recording run ``record-1.5`` (7e593fb and
eab4e28) are not listed.
Run (w) ``release-1.6`` continued a copy of ``release-1.4``'s build
folder from its routed database with both return-toggle repairs made as
an ECO in the ECO stage (``eco/toggle_clear.sh gds`` at 4b7a9a1); its
columns are the flow's own after the ECO stage.
Rows (x) are whole sign-off runs on its final database: the recording
run ``record-1.6`` at 43a8ef6, and the whole run inside ``make signoff``
at dcb3b2e; their area counts every placed standard cell.
Run (y) ``clean-1.6`` is ``make signoff FLOW_THREADS=12`` from a clean
checkout of dcb3b2e with an empty build folder, stopped at 19:16 after
the clock stage (synthesis 10 min, floorplan, grid and scan flops 16 min,
placement 1 h 51 min, stitching 5 min, clock tree 12 min), as global
routing began; its columns are the flow's own after the clock stage, and
make resumes it from that stage's database.
The record column gives the title of the run record.
The ``ir-*`` runs are the sign-off's IR check alone on ``flow-full``'s
final database, with its own grid and with the grid rebuilt.
The ``cts-leaf4*`` runs are trials of the clock stage on ``flow-full``'s
stitched database.
The ``cts-exp`` and ``cts-*-rebalance2`` runs are trials of the clock stage on ``flow-clean``'s
stitched database, repaired only where the table gives slacks.

Overflow is the global router's first-pass total, in tracks.
DRC is the detailed router's violation count after its last finished
pass (-- where none finished).
The place-plain and ci runs have no timing repair, so their slacks show
the unbuffered netlist and are no measure of the design's timing.
