run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,d8934a5,synthesis,,,,,,80049,13453,NUM_ENGINES = 4; SLVT 9.9% of cells
place-1,d8934a5,detailed placement,0,0,,,,128500,18995,ideal clocks; SS aged; utilization 73.3%; SLVT 13.7%
cts-1,a1bdf46,clock tree,12.7,0,4.8,,,138271,20884,placement parasitics; SS aged and FF; utilization 77.0%; SLVT 9.9%; 16633 hold buffers
route-1,a1bdf46,final,0.8,0,4.1,153,0,146611,21582,extracted; setup +7.2 ps in the ECO session; overflow in tracks after repair; utilization 78.3%; SLVT 12.4%; 18 clock pins over 50 ps
route-2,7f541d0,final,1.7,0,5.8,329,0,131978,20478,extracted; setup +6.7 ps in the ECO session; utilization 76.4%; SLVT 14.6%; 8916 hold buffers; worst clock-network pin 47.5 ps
signoff-3,7f541d0,sign-off,-1.3,-1.3,8.2,,0,131973,20225,whole run: fails setup (1 endpoint) and port skew (4 registers); IR 1.69%; power 72.1 mW; mutants 96.7% / 100%
closure-1,e609eca,final,0.8,0,6.8,283,0,129326,20266,flow's figures on extracted wires; port leaves of their own; leaf clock nets on M4/M5; hold under the fast derates; via resistance in extraction; 5335 hold buffers; SLVT 16.3%
q8,e609eca,sign-off (slack and electrical),7.4,0,7.9,,,,,signoff --only slack clocks electrical on closure-1: slack and electrical pass; clocks not read (stopped during the audits)
signoff-4,3a8ef40,sign-off (stopped),,,,,,,,whole run stopped after 30 minutes: gatesim fails 10 of 20 runs (registers moved between gated and free clock leaves); lock design bench coverage mutants crossings size placement structure grid passed
closure-2,2b63239,final,0.8,0,3.6,,0,,,flow's figures; sinks cut off by a macro move only within their clock source (55) or get a copy of their leaf buffer (18); final netlist proved equal to the RTL
signoff-5,2b63239,sign-off (stopped),,,,,,,,stopped in its first minute: rtl structure crossings equiv in ERROR because a copied leaf buffer and its net shared one name
signoff-6,f041a50,sign-off,4.7,0,7.7,,0,128828,19892,whole run with --record: fails port skew by 0.6 ps (2 of 1381 registers on a two-register port leaf) and the record row left pending; IR 1.72%; power 73.2 mW; mutants 96.7% / 100%
closure-3,e366697,final,2.1,0,5.9,,0,,,flow's figures; port leaves under six registers merged (92 leaves; -8.8 to +7.8 ps at the tree stage); own clock tree check fails on two gated scan-chain heads (+39.7 ps own reading)
q13,e366697,sign-off (slack clocks electrical),6.2,0,5.0,,,,,signoff --only slack clocks electrical on closure-3: slack and electrical pass
closure-4a,6d503cc,final,15.3,0,8.2,,,,,flow's figures; chain ends on ungated flops; own clock tree check: west port registers +32.4 ps (a trunk repeater pair of the tree stage delays the west edge)
closure-4b,a4bd25f,final,9.4,0,8.2,,,129297,,flow's figures; trunk nets only resized in the tree stage; own clock tree check passes: port registers -15.5 ps SS / -13.5 ps FF at worst; clock pin slew 48.6 ps
signoff-7,a4bd25f,sign-off,13.3,0,8.3,,0,129297,19930,whole run from a clean checkout with --record: SIGNOFF PASS; port skew 13.6 ps (0 of 1374 over); IR 1.64%; power 72.8 mW; mutants 96.7% / 100%
signoff-8,a4bd25f,sign-off (release),13.3,0,8.3,,0,129297,19930,signoff run --release on the build of signoff-7: SIGNOFF PASS with 28 checks; record equals runs/signoff.csv; release 1.0
closure-5a,e28e2ff,final,-20.5,-77.7,2.3,,,129055,,flow's figures; balanced scan chains (801 or 802 flops); ECO of three rounds ended on a level-1 clock repeater
closure-5b,775be3d,final,-0.0,-0.0,8.0,,,129128,,flow's figures; ECO of up to six rounds; own clock tree check passes (port registers -12.6 ps SS / -16.4 ps FF at worst; clock pin slew 47.8 ps); 32 of 32 chains shift
q14,775be3d,sign-off (slack electrical),6.8,0,7.7,,,,,signoff --only slack electrical on closure-5b: both pass; worst data transition 69.9 ps
signoff-9,775be3d,sign-off,6.8,0,7.7,,0,129128,19992,whole run from a clean checkout of 3a34597 with --record: SIGNOFF PASS; port skew 14.6 ps (0 of 1374 over); IR 2.19% (VSS); power 73.2 mW; own checks and check_floorplan pass (chains 801/802)
signoff-10,775be3d,sign-off (release),6.8,0,7.7,,0,129128,19992,make release from a clean checkout of 8f67423 on a new machine: layout built again; SIGNOFF PASS with 28 checks; record equals runs/signoff.csv; make checks and make handoff pass; release 1.1
closure-6,cb04d20,final,2.8,0,7.7,,,,,flow's figures on a development branch: single-load trunk repeaters halfway and macro clock buffers off the row ends; own clock tree check passes but port registers +23.6 ps SS / +19.0 ps FF at worst (an ECO repeater on a level-4 trunk net); not adopted
q16,cb04d20,sign-off (slack electrical ir power),8.9,0,7.2,,,,,signoff --only slack electrical ir power on closure-6: all pass; IR VSS 1.63% (11.4 mV) against 2.19% on release 1.1
closure-7,383a872,final,-16.3,-172.9,7.9,,,,,flow's figures on a development branch: closure-6 with at most 45 um between tree cells; tree five levels deeper and 31 ps later; 6 clock pins over 50 ps once routed; ECO ended with 1 over; not closed; not pursued
mutant-1,0141c06,proof and simulation,,,,,,,,make mutant_evidence: merge proof passes (two bad inputs fail); side by side over 10 bench runs and the stale-slot sequence: 0 differing samples; slot 0 mutant differs (3438 samples)
closure-8a,uncommitted,sign-off (slack electrical ir power),21.4,0,4.8,,,,,development build on release 1.1's placement: 75 um tree cell spacing and tree-stage trunk repeaters; ECO 3 rounds; own spread 115.8 ps and clock pin 48.9 ps; power 74.14 mW; IR 1.697%
closure-8b,uncommitted,final,7.3,,,,,,,flow's figures: trunk nets split by driver copies; ECO left a gated first net at 55.5 ps after 6 rounds; dropped
closure-8c,uncommitted,sign-off (slack electrical),18.9,0,10.1,,,,,flow: ECO 2 rounds; own spread 71.0 ps and clock pin 45.1 ps; leads at least 29.7 ps; trunk unchanged after the tree stage; power run stopped on a name clash
closure-8d,uncommitted,final,6.7,,,,,,,flow's figures: closure-8c without the 75 um spacing; ECO left 5 clock pins over 50 ps; dropped
closure-8e,uncommitted,sign-off (slack electrical ir power),23.1,0,8.8,,,,,ECO setup margin 15 ps: 2 rounds; own spread 66.7 ps and clock pin 46.0 ps; power 74.59 mW and IR 1.72% from its first build
closure-8f,uncommitted,sign-off (slack electrical ir power),18.8,0,8.9,,,,128751,new placement with the scan enable's layout constraints; ECO 3 rounds; own spread 65.6 ps and clock pin 48.9 ps; power 73.85 mW; clock power 14.48 mW; IR 1.688%
closure-8g,1a34e32,final,19.0,0,9.0,,,,130419,flow's figures: clock driver pass after the macro taps at 37 ps; ECO 2 rounds; own spread 65.1 ps and clock pin 45.6 ps
signoff-11,1a34e32,sign-off,18.8,0,8.8,,0,130419,20175,whole run from a clean checkout with --record: SIGNOFF FAIL on release 1.2 goals only (IR 1.716% against 1.7%; power 74.01 mW and clock power 14.52 mW open); clock skew 59.2 ps; ECO 2 rounds; own checks pass but the 45 ps clock pin target (45.6 ps)
closure-8h,uncommitted,sign-off (slack power ir),8.4,0,8.3,,,,,development build: BUFx8 and BUFx12f clock buffers also off row ends; IR 1.686% but setup on a west input fell; not adopted
closure-8i,uncommitted,final,12.9,0,8.2,,,,,flow's figures: closure-8h with the ECO stage aiming at +16 ps for four rounds; stopped at +12.9 ps; not adopted
closure-9a,c947ed5,final,19.0,0,9.0,,,,130421,flow's figures: ECO sizes clock drivers over 43 ps; ECO 2 rounds; own clock pin 43.5 ps and spread 65.0 ps; trunk unchanged; adopted
closure-9b,uncommitted,sign-off (power),15.7,0,9.8,,,,130467,development build: repair tool's power recovery after the tree stage; power 74.30 mW; SLVT 16.7%; dropped
closure-9c,uncommitted,final,-1.2,-2.9,9.6,,,,133201,development build: no gate copies in the tree builder; root net split and moved off the port; 4 clock slews over after 4 ECO rounds; dropped
closure-9d,uncommitted,sign-off (power ir),-7.1,-7.6,8.6,,,,131158,development build: M8 straps 1.6 um from the grid generator; new placement; IR 1.289%; power 73.74 mW; clock power 13.56 mW; dropped for setup
closure-9e,uncommitted,sign-off (power ir),15.4,0,9.5,,,,130375,development build: M8 straps of both nets widened after the grid; IR 1.347%; power 74.34 mW; SLVT 17.4%; not adopted
closure-9f,uncommitted,final,0.2,0,10.3,,,,132240,development build: 100 um between tree cells; root net split and moved off the port; 5 clock slews over; dropped
closure-9g,8954c30,sign-off (power ir),18.9,0,9.0,,,,130428,VSS straps on M8 widened to 1.6 um after the grid; IR 1.358% (VDD east edge; VSS 1.333%); power 74.04 mW; adopted
closure-9h,uncommitted,final,-15.7,-204.8,-15.9,,,,130749,development build: scan flops sized down at the end of the tree stage; final stage read port paths against a register picked before parasitics; dropped
closure-9i,uncommitted,sign-off (power),16.8,0,7.7,,,,128500,development build: trunk aim 40 ps; power 73.70 mW; clock power 14.43 mW; own clock pin 48.3 ps and spread 86.6 ps; trunk changed in ECO; dropped
closure-9j,uncommitted,sign-off (power ir slack),19.5,0,9.4,,,,128520,closure-9g with closure-9i; flow's final stage read hold +7.5 ps against sign-off's +9.4 ps; constraints read before parasitics; dropped
closure-9k,uncommitted,sign-off (power),18.7,0,9.0,,,,130495,development build: scan flops sized down in the ECO stage's first round (3833 of 4841); power 73.77 mW; adopted
closure-9l,uncommitted,sign-off (power ir slack),24.7,0,10.2,,,,130402,closure-9a 9g 9k and constraints read again on the wires; IR 1.368%; power 73.90 mW; clock power 14.54 mW; own clock pin 45.1 ps
closure-9m,uncommitted,sign-off (power),-1.2,-1.2,9.2,,,,130152,development build: BUFx12f and BUFx8 port leaf buffers; 72 gate copies; clock power 15.10 mW; ECO 4 rounds; dropped
closure-9n,fc1540a,sign-off (power ir slack electrical),23.4,0,10.2,,,,130510,closure-9l with ECO rounds while clock nets are over 43 ps: 3 rounds; own clock tree check passes (pin 43.4 ps; spread 66.2 ps); IR 1.369%; power 73.92 mW; clock power 14.55 mW
closure-9o,uncommitted,sign-off (power),1.7,0,10.5,,,,129534,development build: leaf clusters of up to 24 registers; 1618 leaf buffers; power 71.81 mW; clock power 12.22 mW; root net moved off the port by a split; dropped
closure-9p,uncommitted,eco (round 1),-1.2,,7.8,,,,,development build: closure-9o with the root buffer kept beside the port; later splits walked the next buffers out; stopped
closure-9q,uncommitted,cts,,,,,,,,development builds of the tree stage alone: clusters of 16 20 and 32 registers or 30 um across gave 2462 2372 2290 and 2423 leaf buffers
closure-9r,uncommitted,sign-off (power ir slack),11.6,0,3.0,,,,,development build: closure-9o with every split keeping its driver in place; power 71.51 mW; clock power 12.07 mW; own spread 97.6 ps; 48 port registers over the window at SS; dropped
closure-9s,uncommitted,final,1.4,0,9.5,,,,,development build: closure-9o with every split copy beside its driver; ECO 4 rounds; own spread 125.1 ps and clock pin 48.2 ps; dropped
signoff-12,fc1540a,sign-off,23.4,0,10.2,,0,130510,20086,whole run from a clean clone of 15db1e5 with --record: SIGNOFF OPEN on the two pending release 1.2 goals (power 73.92 mW and clock power 14.55 mW); IR 1.369% (VDD); clock skew 60.0 ps; ECO 3 rounds; own checks pass (clock pin 43.4 ps; spread 66.2 ps); make handoff passes
closure-9t,uncommitted,final,5.9,0,9.7,,,,,development build: closure-9r with the tree tool evening out the tree after the trunk pass; ECO 4 rounds; own spread 95.2 ps; level-3 trunk pins 54.6 ps; macro lead +3.9 ps; dropped
closure-9u,uncommitted,cts,,,,,,,,development build of the tree stage alone: closure-9f with both buffers of a split root net beside the port; port net 43 um (was 341 um) but level-1 nets 240 um at 156 ps; not adopted
closure-10g,uncommitted,final,15.4,0,9.2,,,129342,19914,development build: hold repair with the kit's delay cells; sign-off power 72.74 mW; clock power 14.54 mW; hold cells 0.88 mW (was 2.23); kept
closure-10i,uncommitted,final,12.5,0,8.6,,,128929,19819,development build: repairs give slack beyond their margin to area; sign-off power 74.09 mW (trunk of 718 buffers); dropped
closure-10j,uncommitted,final,14.9,0,10.0,,,127837,19590,development build: closure-10g and 10i; sign-off power 72.58 mW; clock power 14.53 mW; dropped
closure-10m,uncommitted,final,4.4,0,11.2,,,125290,19524,development build: closure-10j with the scan_en tree by location; 2220 scan_en cells (was 3978); kept without closure-10i
closure-10o,uncommitted,final,7.6,0,9.5,,,,,development build on signoff-12's placement: leaves of 24 registers with the tree evened out; sign-off power 70.93 mW; clock power 11.62 mW; clock pin 48.1 ps; spread 74.7 ps; dropped
closure-10p,uncommitted,final,-17.8,-44.3,10.5,,,125368,19500,development build: closure-10g 10i 10m and 10o; credit path 75 ps skew; dropped
closure-10q,uncommitted,final,12.2,0,10.1,,,124687,19506,development build: closure-10p without 10i; own spread 103.2 ps; 3 port registers 38.1 ps early at SS; dropped
closure-10s,uncommitted,sign-off (power ir slack electrical),17.1,0,7.5,,,124879,18921,development build: closure-10q with ECO buffer sizes stepped down; power 70.51 mW; clock power 13.65 mW; hold at SS on a macro read path; dropped with its tree
closure-10t,uncommitted,sign-off (power ir slack electrical),19.8,0,7.4,,,126466,19068,development build: closure-10s on the tree stage of signoff-12; power 72.49 mW; clock power 15.52 mW; own clock pin 47.0 ps and spread 84.7 ps
closure-10v,uncommitted,sign-off (power ir slack electrical),17.7,0,8.8,,,129179,19289,development build: closure-10t on signoff-12's placement; power 71.73 mW; clock power 14.54 mW; own clock pin 46.2 ps; spread 82.7 ps; macro lead +24.7 ps
closure-10w,uncommitted,final,15.2,0,9.0,,,129473,19298,development build: closure-10v with sizes stepped down in the route stage; trunk pin 54.1 ps over the limit; dropped
closure-10x,uncommitted,sign-off (power ir slack electrical),20.3,0,7.0,,,126118,19046,development build: closure-10t with sizes stepped down in the route stage; power 72.33 mW; clock power 15.54 mW; own clock pin 47.5 ps; spread 72.5 ps; shift hold into a synchroniser 7.0 ps; kept
signoff-13,48840d8,sign-off,17.8,0,9.9,,0,126126,19041,whole run from a clean clone of 48840d8 with --record: SIGNOFF OPEN on the one pending release 1.2 goal (clock power 15.53 mW); power 72.28 mW; cell area 19041 um2; clock skew 66.5 ps; IR 1.299%; ECO 3 rounds; own clock tree check misses the macro lead (+24.2 ps at 2 of 30 pins; bar 25); other own checks pass; make handoff passes; recovery report 53079 added cells 4161 um2 21.02 mW
closure-11a,uncommitted,clock tree,,,,,,,,development build: macro taps up to 70 um where the near ones miss the 40 ps lead by over 6 ps; leads 24.2-54.9 ps at the tree stage; stopped after the tree stage
closure-11b,uncommitted,clock tree,,,,,,,,development build at 4 threads: 11a with a 90 um reach; leads 29.2-51.8 ps at the tree stage; stopped after the tree stage
closure-11c,a4c4e65,final,10.0,0,11.3,,,127439,,development build: 90 um reach and each pin back to its best tap over the rounds; own macro lead +36.1 ps; clock pin 49.1 ps (3 over 45); spread 84.6 ps; dropped
closure-11d,uncommitted,final,18.8,0,9.1,,,127860,,development build: only pins under 22 ps at the tree stage take a farther tap (2 pins); own macro lead +25.6 ps; spread 70.2 ps; clock pin 47.0 ps (6 over 45); ECO 4 rounds; dropped
closure-12a,uncommitted,final,10.7,0,10.2,,,126289,,development build: macro clock buffers under 30 ps of lead at FF made SLVT in the ECO stage before its repairs (7 cells); own macro lead +25.6 ps; clock pin 44.0 ps; spread 73.6 ps; ECO 4 rounds; 6 data pins over the 80 ps transition limit after the last round; dropped
closure-12b,48a6711,final,11.7,0,10.2,,,126126,,development build: the same swap in the final stage on the ECO stage's last wires (7 cells); ECO stage unchanged; own clock tree check passes with macro lead +25.5 ps; clock pin 44.0 ps; spread 74.6 ps; kept
signoff-14,22f8126,sign-off,,,,,,,,whole run from a clean clone of 22f8126 with --record (signoff-13's layout): stopped in its clocks check once closure-12b passed; every finished group passed; no verdict
signoff-15,a43c4c3,sign-off,17.8,0,9.9,,0,126126,19041,whole run from a clean clone of a43c4c3 with --record: SIGNOFF OPEN on the one pending release 1.2 goal (clock power 15.55 mW); power 72.30 mW; cell area 19041 um2; clock skew 66.5 ps; IR 1.299%; ECO 3 rounds; every own check passes (macro lead +25.5 ps); recovery report 53079 added cells 4161 um2 21.04 mW; make release on the same build SIGNOFF FAIL on clock power alone (27 passed; record equal); make handoff passes
closure-12c,3475d6b,final,11.7,0,10.2,,,126126,,development build: the ECO stage times a fourth round's result and stops on a miss; HEAD's ECO and final DEF equal signoff-15's; closure-12a's variant stops at its fifth reading with 6 slew violations (seen to fail)
closure-12d,76fe1bb,final,11.7,0,10.2,,,126126,,development build: a root net's split keeps the root buffer and its copy beside the clock port; HEAD's tree and final DEF equal signoff-15's; forced split at a 0 ps aim on signoff-15's tree database keeps the reg_clk root at 38.6 um where the old pass moved it to 47.7 um
repair-1a,0481ec6,cts,-48.3,-1048.7,4.5,,,130907,,development build of the repaired RTL with the reset pins timed as scan inputs at speed in capture and the layout: rst_n through the reset tree fails by up to 48.3 ps; stopped in the route stage
repair-1b,c55e648,eco,15.4,0,11.3,,,,,development build: capture holds the reset pins at 1 and the layout keeps their hold check; route +12.5/+7.6 ps; the ECO stage stopped at its fifth reading on two leaf buffer inputs at 54.5 and 53.5 ps behind engine 3's stage-1 ICGx8DC (estimated 39.8 ps at the tree stage)
repair-1c,00debda,eco,15.5,0,11.8,,,,,development build: BUFx24 behind ICGx8DC from 39 ps (nine gate nets); route +21.4/+7.1 ps; the ECO stage stopped at its fifth reading on one data net that the fourth round's reroute left at 95.1 ps (70.5 um of wire between pins 15.6 um apart)
repair-1d,,eco,,,,,17,,,development build: detour bound twice the span plus 30 um for every net (65 and 17 nets routed again in rounds 1 and 2); the router left 17 violations and extraction refused the open nets; dropped
repair-1e,d0b3d34,final,15.5,0,11.8,,0,135469,,development build: the looser detour bound only with a load over 76 ps and once more after the fifth reading (one net); ECO 0 slew violations; own checks pass but clock_tree (47.3 ps at one clock pin against the 45 ps release 1.2 target) and check_floorplan (starting utilization 65.5% and placed 76.4% against 60.5 to 63.5% and 75%); final DEF equal to signoff-16's
signoff-16,d6896eb,sign-off,22.5,0,11.3,,0,135469,21120,whole run from a clean clone of d6896eb with --record: SIGNOFF FAIL on rtl (the RTL reader left the open slots' unpacked fields unmapped as a five-clock memory) and sdc (rst_n input delay in shift with no budget in the specification's limits) and goals (cell area 21120 um2 and clock power 14.131 mW over release 1.2's goals); power 71.47 mW; skew 55.3 ps; IR 1.258%; own checks pass but clock_tree (47.3 ps at one clock pin against the 45 ps target) and check_floorplan (utilization 65.5% and 76.4%); recovery report 53791 added cells 4233 um2
rtl-1,2c6b21b,sign-off,,,,,,,,signoff run --only rtl on the synthesis of commit 2c6b21b (packed slot fields; netlist equal to signoff-16's but for 2080 flop names): 7 of 7 items passed in 818 s; 5 of 91125 compare points rest on 20000 random cycles
signoff-16p,2c6b21b,eco,-11.9,,8.8,,,,,development build of the packed slot fields (netlist equal to signoff-16's but for 2080 flop names): tree stage -37.9 ps and core_clk spread 319.3 ps at SS; route -6.8 ps; ECO round 3 -11.9 ps with 68 slew violations; stopped; the commit was reverted in 0dfd2bb
rtl-2,4b13ac4,sign-off,,,,,,,,signoff run --only rtl with sign-off 1.6d on the layout of signoff-16 rebuilt from an empty folder (final DEF equal): OPEN with the same two reader errors ($mem_v2; syntax error at the first concurrent assertion); the tool: row stays
signoff-17,7e9a978,sign-off,22.5,0,11.3,,0,135469,21120,whole run with --record on a clone whose flow was built from an empty folder at 4b13ac4 (same stage inputs; final DEF equal to signoff-16's): SIGNOFF OPEN with 25 passed; open rtl sdc goals on the listed rows only; runs/signoff.csv unchanged; own checks pass but clock_tree (47.3 ps against the 45 ps release 1.2 target); check_floorplan 2 listed misses; recovery report 53791 added cells 4233 um2
rtl-3,c96efdc,sign-off,,,,,,,,probe: a scratch copy with an unused whole-array copy of each open-slot field array; synthesis equal byte for byte to signoff-17's; signoff run --only rtl on signoff-17's layout: 7 of 7 items passed in 377 s (5 of 91125 points by random cycles); led to the picked-field functions of 927f7c1
signoff-18,69692f3,sign-off,22.5,0,11.3,,0,135469,21120,whole run with --record in signoff-17's clone (only synthesis ran again and wrote the same netlist; final DEF equal to signoff-16's): SIGNOFF OPEN with 26 passed; rtl passes 7 of 7; open sdc and goals on the listed rows only; mutants 93.3% with survivors 1 and 26 and three draws proved equivalent; runs/signoff.csv unchanged
signoff-19,36f4acb,sign-off,22.5,0,11.3,,0,135469,21120,whole run with --record from an empty build folder in a clean clone after the limits file gave rst_n a shift budget (final DEF equal to signoff-16's): SIGNOFF OPEN with 27 passed; sdc 33 of 33; open goals only (cell area and clock power on their listed rows); runs/signoff.csv unchanged; own checks pass but clock_tree (47.3 ps against the 45 ps release 1.2 target); check_floorplan 2 listed misses; handoff read-backs pass
