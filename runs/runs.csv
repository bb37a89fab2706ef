run,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,cell area (um2),record
place-strip,04e1086,place,-5.786,-11898,-0.725,98781 (off tracks),-,803368,-
place-repair,624a953 (flow uncommitted),place,0.227,0,-0.776,39384 (off tracks),-,810363,place-repair.rst
congestion-trial,624a953 (flow uncommitted),global route,-,-,-,120 to 43337,-,822740,congestion-trial.rst
place-channels,340ec95,place,0.466,0,-0.269,1149 (on tracks),-,823694,place-channels.rst
trial-depth28,86e171f (WINDOW_DEPTH=28),place,0.344,0,-0.296,14466 (on tracks),-,772857,trial-depth28.rst
place-review-fixes,1f9783f,place,0.458,0,-0.283,609 (on tracks),-,823652,place-review-fixes.rst
scan-stitch-trial,885bf4f (stitching not kept),place,0.307,0,-0.014,1769 (on tracks),-,823652,scan-stitch-trial.rst
route-corridor,63ef8a2,detailed route,-3.27 (routed repair),-,-,2507 (after tree and repair),2 (router),823652,route-corridor.rst
signoff-first,63ef8a2 (layout of route-corridor with its first fixes),whole sign-off,-0.899,-18.61,-0.206,-,10 (deck),823652,signoff-first.rst
route-pass11,c37ef9a,GDS,+0.028 (routed repair),0,+0.151 (routed repair),2256 (after tree and repair),0 (router after ECO),823818,route-pass11.rst
signoff-second,c37ef9a (layout of route-pass11),whole sign-off,-0.591,-3.84,+0.118,-,0 (deck),823818,signoff-second.rst
counter-placement,ff78a20 (flow uncommitted),place,-,-,-,"19,570 to 87,766",-,823353,counter-placement.rst
place-stability,3d4856d (pin case uncommitted),place,+0.247,0,-0.237 (ideal clocks),"1,486 nominal, 740 one pin moved",-,823353,place-stability.rst
route-mouths,2450b18 (netlist of f755347),GDS and sign-off slack/electrical/routing/antenna/clocks,-2.073 (sign-off),-39.18,+0.083 (sign-off),"13 placed, 1,648 after tree and repair",0 (router after ECO),823353,route-mouths.rst
clock-trees,5b0b723 (options in a scratch hook),clock tree,-,-,-,-,-,823353,clock-trees.rst
strip-density,e50d643 (netlist of c6b43b7),place,-,-,-,"943 to 35,543",-,834324,strip-density.rst
north-pins,cc1606e to 6af9112 (experiments in scratch copies),GDS and sign-off slack/electrical/routing/antenna/clocks,-0.599 (sign-off),-6.775,-0.0095 (ff),"1 placed, 356 after tree and repair",0 (router after ECO),834324,north-pins.rst
energy-place,6b6dc0a (revision patches; floorplan from the layout of north-pins),place,+0.807 (placed),0,-0.275 (ideal clocks),"42,442 placed",-,899714,energy-place.rst
signoff-third,6af9112 (make signoff from an empty build folder),whole sign-off and project checks,-0.600,-6.39,-0.021 (ff),-,0 (deck and router),834324,signoff-third.rst
signoff-fourth,1ada3c8 (make signoff; power and IR again on cfe1223),whole sign-off and project checks,-0.171,-0.40,+0.025 (ff),"1 placed, 393 after tree and repair",0 (deck and router),834324,signoff-fourth.rst
function-remnants,f0186a1,"sign-off lock, design, bench, coverage, mutants (both revisions)",-,-,-,-,-,-,function-remnants.rst
own-frame-refusal,5df5c0f with the new bench phase (clean copy),"sign-off bench, coverage, mutants (base)",-,-,-,-,-,-,own-frame-refusal.rst
counter-carries-bench,689ddc3 with the new bench phase,"sign-off bench, coverage, mutants (base)",-,-,-,-,-,-,counter-carries-bench.rst
eco-antload,029804c with the stage of run eco-antload (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.035 (sign-off),-0.08,+0.023 (ff),"1 placed, 393 after tree and repair",-,834324,eco-antload.rst
reset-copy-place,acb6069 with the placement change (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.721 (sign-off),-15.98,-0.120 (tt),"0 placed, 603 after tree and repair",-,834324,reset-copy-place.rst
eco-clock-after,acb6069 with the stage of run eco-clock-after (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.148 (sign-off),-0.19,+0.009 (ff),"1 placed, 393 after tree and repair",-,834324,eco-clock-after.rst
eco-gates-free,acb6069 with the stage of run eco-gates-free (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.141 (sign-off),-0.14,+0.018 (ff),"1 placed, 393 after tree and repair",-,834324,eco-gates-free.rst
eco-near-gates,5afffc1,GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.107 (sign-off),-0.19,-0.004 (ff),"1 placed, 393 after tree and repair",-,834324,eco-near-gates.rst
energy-attempts,6b6dc0a revision with placement changes (scratch copies),global route after the tree (one attempt routed),-3.576 to -8.720 (global route),-,-,"33,571 to 42,442 placed, 53,869 to 81,030 after the tree","330,308 (router, attempt 3)",899714,energy-attempts.rst
release,ce1d3e5 (clean clone; first call on f748944),"whole sign-off of both revisions and project checks",-0.107 (base; revision -2.161),-0.19 (base),-0.004 (ff; revision -0.595),"1 placed, 393 after tree (base); 41,420 placed (revision)","0 (base deck and router); 37,952 deck, 303,515 router (revision)",834324 (revision 899714),release.rst
eco-reset-clock,a749d2f with the stage of run eco-reset-clock (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.474 (sign-off),-1.10,+0.023 (ff),"1 placed, 393 after tree and repair",-,-,eco-reset-clock.rst
eco-skew,a749d2f with the stage of run eco-skew (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.047 (sign-off),-0.12,+0.014 (ff),"1 placed, 393 after tree and repair",-,-,eco-skew.rst
eco-antenna-read,a749d2f with the stage of run eco-antenna-read (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.047 (sign-off),-0.13,+0.0005 (ff),"1 placed, 393 after tree and repair",-,-,eco-antenna-read.rst
eco-hold-limits,a749d2f with the stage of run eco-hold-limits (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.061 (sign-off),-0.18,+0.008 (ff),"1 placed, 393 after tree and repair",-,-,eco-hold-limits.rst
eco-skew-wider,a749d2f with the stage of run eco-skew-wider (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.037 (sign-off),-0.07,+0.003 (ff),"1 placed, 393 after tree and repair",-,-,eco-skew-wider.rst
eco-skew-hold,a749d2f with the stage of run eco-skew-hold (scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,-0.051 (sign-off),-0.14,+0.033 (ff),"1 placed, 393 after tree and repair",-,-,eco-skew-hold.rst
eco-skew-balance,7ced205 (the stage as run in a scratch copy),GDS and sign-off slack/electrical/clocks/antenna/parasitics,+0.020 (sign-off),0,+0.028 (ff),"1 placed, 393 after tree and repair",0 (router),-,eco-skew-balance.rst
signoff-closure,bb8e6ca (clean clone),"whole sign-off of both revisions and project checks",+0.020 (base; revision -1.936),0 (base),+0.028 (ff; revision -0.604 at ss),"1 placed, 393 after tree (base); 42,607 placed, 52,212 after tree (revision)","0 (base deck and router); 38,130 deck, 280,950 router (revision)",834324 (revision 899714),signoff-closure.rst
signoff-bench,1c3775f (clean clone),"whole sign-off of both revisions and project checks",+0.020 (base; revision -1.936),0 (base),+0.028 (ff; revision -0.604 at ss),"1 placed, 393 after tree (base); revision as signoff-closure","0 (base deck and router); 38,130 deck (revision)",834324 (revision 899714),signoff-bench.rst
synth-draws,6f02860 RTL and variants (scratch copies),"synthesis draws; one variant through routing, engineering change stopped",-1.163 (global route; -0.470 routed),-13.10 (global route),-,"0 placed, 194 after tree (variant)",0 (router before the change),827744 (variant),synth-draws.rst
place-basins,bb8e6ca and the synth-draws variant with moved pins (scratch copies),global route after the tree,-,-,-,"1 to 1,784 placed, 194 to 6,487 after tree (plan changes tried: up to 214,564 placed)",-,834324,place-basins.rst
tree-slew,689ddc3 with the tree builder's settings changed (scratch copies),"engineering change and timing report (first change); global route (second)",-0.230 (routed; flow),-2.64 (routed; flow),-,"406 after tree",-,834324,tree-slew.rst
counter-carries-rounds,928d83e with the extended bench,"function checks (design, bench, gatesim, coverage, mutants)",-,-,-,-,-,-,counter-carries-bench.rst
carry-form-eco,928d83e with the first carry form (scratch clone),"engineering change, stopped",-0.430 (change rounds; -0.470 routed),-2.636 (change rounds),+0.052 (change rounds),"0 placed, 194 after tree","2 to 21 in the change (router)",827744,carry-form-eco.rst
rtl-timing,624a953 (RTL of 32e67d5 before),place,+0.227 (-3.20 before),-,-,-,-,-,rtl-timing.rst
check-floorplan-fault,fc32fb5 (damaged copies of a placed DEF),floorplan check on bad inputs,-,-,-,-,-,-,check-floorplan-fault.rst
halo-trial,netlist of 805192 um2 (seed 1; scratch),"global route, soft and hard-for-legalizing halos",-5.98 (soft; -8.76 hard),-,-,"33,606 (soft); 48,821 (hard)",-,805192,doc/floorplan.rst (no record of its own)
signoff-rounds,43fb15b (clean clone),"whole sign-off of both revisions and project checks",+0.020 (base; revision -1.936),0 (base),+0.028 (ff; revision -0.604 at ss),"1 placed, 393 after tree (base); revision as signoff-closure","0 (base deck and router); 38,130 deck (revision)",834324 (revision 899714),signoff-rounds.rst
reset-request-fault,dd93861 (scratch RTL copies with the fault),"bench test=crossing, seed 8",-,-,-,-,-,-,reset-request-fault.rst
threads-twelve,dd93861 (flow_threads 12; scratch),gds and sign-off routing check,as signoff-rounds (bit for bit),-,-,as signoff-rounds,0 (routing check),834324,threads-twelve.rst
scan-en-window,43fb15b (views of run signoff-rounds),"scan_en window at ss, tt and ff, timer only",-,-,-,-,-,-,scan-en-window.rst
model-check,43fb15b (views of signoff-rounds; make check-models),"timing models against timing reports, func and shift at ss, tt and ff, both revisions",-,-,-,-,-,-,model-check.rst
energy-outline,0c4de17 (revision RTL; outline for 899714 um2; scratch),"engineering change, stopped in its antenna rounds",-0.881 (routed),-8.996 (routed),-0.079 (routed),"114 placed, 1,176 after tree",44 router (35 at crowded pins),899714,energy-outline.rst
frame-limit,5604b50 and 2b5b55b (scratch copies; bench test=frames_apart),"bench, base and revision",-,-,-,-,-,-,frame-limit.rst
place-guide,2b5b55b to 61fd1f7 (scratch copies; 15 cases),global route,-0.988 (best case),-4.09 (best case),-0.036 (best case),"351 after repair (best case), 397 reference",-,840246 (synthesized),place-guide.rst
signoff-limit,ca1c1e6 to 3837846 (clean clone brought forward; layout inputs of ca1c1e6),"make signoff, both revisions",-0.622 (base ss),-2.883 (base),+0.053 (base ff),"351 after repair (base)",0 (base router and kit deck),839026 (base synthesized),signoff-limit.rst
frame-hold,d9ddefe and 88b9fec (scratch copies; bench test=frames_apart parts vector_ahead, events_ahead, parked_event),"bench, base, revision and depth 12",-,-,-,-,-,-,frame-hold.rst
counter-reset,4cf1cf1 and 88b9fec (working tree before comment edits; main build),"GDS and sign-off slack, electrical and clocks",+0.112 (setup ss),0,+0.030 (ff),"366 at global route",0 (router),841463 (synthesized),signoff-hold.rst
signoff-hold,29b2b6b to 87a66a9 (clean clone; base layout the same DEF at both),"make signoff, both revisions (rest of the recipe by hand after the revision stopped)",+0.112 (base ss),0 (base),+0.030 (base ff),"366 at global route (base), 47513 (revision)",0 (base router and kit deck),841463 (base synthesized),signoff-hold.rst
reset-limit,935a173 and ca1acd5 (clones; layouts 1 and A to F),"bench, global route and routing",-0.669 (F engineering change),-,-,"27 at global route (C)",31 pin faults before the engineering change (F),842957 (synthesized),reset-limit.rst
signoff-reset,ca1acd5 (clone of layout F),"signoff run, project checks",-0.346 (setup ss; recovery -0.539),-8.885,+0.017 (ff),-,0 (router and kit deck),842957 (synthesized),reset-limit.rst
energy-antenna,6b154ec (main working copy; layout inputs of 9fa87d8),"revision routing stage (engineering change unfinished), antenna probe",-2.508 (revision global route),-628.134 (global route),-0.437 (global route),45468 at global route (revision),"188,884 router (revision)",- (97670 cells synthesized),energy-antenna.rst
base-closure,2b14395 (main working copy; layout F from an empty build folder),"closure stage, signoff run --record, project checks",-0.245 (setup ss; recovery +0.061),-1.727,+0.001 (ff),-,0 (router and kit deck),842957 (synthesized),base-closure.rst
