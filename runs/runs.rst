====
Runs
====

Every run of the flow that decided something, failed ones too.
Slacks are at the slow corner (SS) with 5% OCV and the specification's
uncertainty, hold at the fast corner (FF).
Areas are standard cells without the macros.

.. table:: Runs

   ===================  ==================  =========  ========  =========  ======  ======  ======  =======================
   run                  stage reached       WNS (ps)   TNS (ns)  hold (ps)  ovfl    DRC     area    record
   ===================  ==================  =========  ========  =========  ======  ======  ======  =======================
   synth-area-script    synthesis           --         --        --         --      --      15,912  synth_abc_script.rst
   synth-speed-script   synthesis           --         --        --         --      --      14,119  synth_abc_script.rst
   synth                synthesis           --         --        --         --      --      16,558  synth_abc_script.rst
   place-plain          global placement    -1,509     -1,315    --         --      --      16,661  global_place_timing.rst
   place-first          detailed placement  -45.2      -1.87     +10.0      --      --      17,614  place_first.rst
   place-second         detailed placement  +20.0      0         +10.0      --      --      17,544  place_second.rst
   ci                   detailed placement  -1,672     -693      --         --      --      17,571  ci_placement.rst
   cts-trial-stock      clock tree          -16.3 (a)  --        --         --      --      --      cts_trial.rst
   cts-trial-split      clock tree          +20.8      0         +10.0      --      --      18,789  cts_trial.rst
   flow-first           global route        -60.8 (b)  -0.06     +10.0      26,402  --      18,869  flow_first.rst
   flow-first-grid      detailed route (d)  -17.9 (c)  -0.02     +9.3       0       --      18,906  flow_first.rst
   cts-balance          clock tree          +20.3      0         +10.0      --      --      18,518  cts_balance.rst
   flow-freeze (e)      detailed route      -7.3       -0.07     -5.3       0       39,045  18,891  flow_freeze.rst
   flow-clean (f)       detailed route      +13.1      0         +7.0       0       30,815  18,564  flow_freeze.rst
   cts-exp2             clock tree          +17.2      0         +10.0      --      --      18,481  cts_trials.rst
   cts-exp3             clock tree          --         --        --         --      --      --      cts_trials.rst
   cts-exp4             clock tree          --         --        --         --      --      --      cts_trials.rst
   cts-exp5             clock tree          --         --        --         --      --      --      cts_trials.rst
   rtl-base             floorplan           --         --        --         --      --      --      rtl_compare.rst
   rtl-memories         floorplan           --         --        --         --      --      --      rtl_compare.rst
   cts-lvt-rebalance2   clock tree          --         --        --         --      --      --      cts_trials.rst
   cts-slvt-rebalance2  clock tree          +2.0       0         +10.0      --      --      18,456  cts_trials.rst
   flow-full (g)        detailed route      -18.1      -0.21     -8.3       0       31,875  18,572  flow_full.rst
   ir-calib             IR check            --         --        --         --      --      --      ir_grid.rst
   ir-regrid            IR check            --         --        --         --      --      --      ir_grid.rst
   cts-leaf4            clock tree          +19.8      0         +10.0      --      --      --      cts_trials.rst
   cts-leaf4-feed       clock tree          +20.1      0         +10.0      --      --      18,463  cts_trials.rst
   close-place          detailed placement  +21.5      0         +10.0      --      --      17,761  global_place_timing.rst
   close-place-plain    detailed placement  +14.1      0         +10.0      --      --      18,287  global_place_timing.rst
   flow-close (h)       detailed route      +5.4       0         +3.6       0       0       18,586  flow_close.rst
   synth-opt-hier       synthesis           --         --         --        --      --      14,728  rtl_compare.rst
   eco-trial (i)        ECO reroute         --         --         --        --      2,368   --      close_leaves.rst
   close-2 (j)          detailed route      -40.9      -0.74     -1.7       0       0       18,612  close_leaves.rst
   swap-trial (i)       ECO swaps           +0.1       0         -1.7       --      --      18,612  close_leaves.rst
   drt-base (i)         ECO reroute         --         --         --        --      --      --      close_leaves.rst
   drt-retry (i)        ECO reroute         --         --         --        --      2,279   --      close_leaves.rst
   drt-ndr (i)          ECO reroute         --         --         --        --      0       --      close_leaves.rst
   close-3 (j)          ECO swaps           +7.4       0         +0.3       0       0       18,612  close_leaves.rst
   close-4 (k)          ECO swaps           +4.1       --        +5.2       --      --      18,851  close_leaves.rst
   clean-a (l)          global placement    --         --        --         --      --      --      rtl_compare.rst
   rtl-a                floorplan           --         --        --         --      --      --      rtl_compare.rst
   rtl-a2               floorplan           --         --        --         --      --      --      rtl_compare.rst
   synth-fsm            floorplan           --         --        --         --      --      --      rtl_compare.rst
   synth-opt-hier-fsm   floorplan           --         --        --         --      --      --      rtl_compare.rst
   rtl-x                stitching           --         --        --         --      --      --      rtl_compare.rst
   rtl-c                floorplan           --         --        --         --      --      --      rtl_compare.rst
   rtl-cs               stitching           --         --        --         --      --      --      rtl_compare.rst
   release-1.0 (m)      ECO swaps           +4.8       0         +2.4       0       0       18,831  release.rst
   ===================  ==================  =========  ========  =========  ======  ======  ======  =======================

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
