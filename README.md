# dpc_lane: one lane of the Portia-DPC transmit precompensator

`dpc_lane` is one lane of an eight-lane direct-detection optical DSP in ASAP7 at 1.0625 GHz. It takes
eight PAM4 symbols a cycle from the framer, precompensates chromatic dispersion with a complex 15-tap
FIR, converts each field sample to polar form through eight 256x32 table SRAMs and a CORDIC, unwraps
the phase with a one-cycle accumulator, aligns the amplitude in two 128x64 delay SRAMs with a Farrow
filter, and drives a 64-bit amplitude DAC bus and a 64-bit phase DAC bus. A 16-bit register ring at
125 MHz loads it. The block is hardened once and placed eight times.

![layout](runs/r28_final.png)

The picture is the routed lane of run R28 on the 3:2 outline, coloured by unit: FIR blue, polar green,
unwrap orange, delay line and Farrow magenta, control red, SRAMs dark grey, buffers and other cells
grey, the keep-out outlined at the north-east.

## Status

The tree holds release 1.5 (specification, section 15), a full spin of the lane with the phase drive
inversion in the RTL, to recover the power and area that the hold margins of releases 1.3 and 1.4
spent. The RTL, bench, model, case generator and cases hold the OUTPUT_CONTROL register as release
1.4's patched copy had them, and `make signoff` builds and signs off `dpc_lane` from `rtl/` alone.
`signoff/dpc_lane.toml` holds release 1.5's goals (`power_mw` at most 102.5 mW, `cell_area_um2` at
most 13,250 um2), which release 1.4's 105.9 mW and 13,445 um2 do not meet.

**Release run R28 is signed off.** R28 (`runs/r28_release.rst`) is one `make signoff` on 8 threads in
a clean clone of 3cb22ac with `build/` empty, from start to end; the commits after it change only
documents, `runs/` and `signoff/pending`, and put `eco/phase_invert/` back outside the build. It lays out the RTL with the
crossing mend of b622852 (interface, sections 6.1, 7, 8 and 9.8). The sign-off gave **SIGNOFF PASS**
(28 checks) and `signoff run --release` **SIGNOFF PASS** (29 checks). Every project check passed: the
control bench with its reset race tests, scan shift, the four-state check and the layout check (16
items). The views' pins and size equal release 1.4's abstract, and the integration trial and the flat
timing of eight copies passed on them. `runs/signoff.csv` holds R28's figures. One release 1.5 target
is missed and listed in `signoff/pending`: hold before the timing ECO is +5.3 ps at FF against +6 ps,
on one scan-in hop into the MBIST unit. R28 against release 1.4 (R20) and release 1.5's targets:

| figure | release 1.4 (R20) | target | R28 (3cb22ac) |
|---|---|---|---|
| power at TT over the workload | 105.9 mW | at most 102.5 mW | **97.0 mW** (goal passed) |
| cell area (sign-off) | 13,445 um2 | at most 13,250 um2 | **13,153.4 um2** (goal passed) |
| setup at SS, functional | +18.7 ps | at least +18.0 ps | **+25.7 ps** |
| hold at FF, both modes | +10.7 ps | at least +6 ps | **+8.0 ps** |
| hold before the timing ECO | | at least +6 ps | +5.3 ps at FF (1 endpoint under +6), on the ECO's reading of both corners and at FF alone: missed, in `signoff/pending` |
| hold cells in the final netlist | 4,043 | at most 2,000 | **1,826** (1,819 HB4xp67, 7 BUFx2) |
| clock slew at TT | 43.0 ps | at most 55 ps | **51.1 ps** at `u_input.data_reg[13]` |
| `frm_*` mean insertion SS / TT / FF | 471.6 / 355.7 / 289.6 ps | within 10 ps | **473.9 / 360.4 / 295.5 ps** |
| `dac_*` mean insertion SS / TT / FF | 460.5 / 347.5 / 285.2 ps | within 10 ps | **452.6 / 339.8 / 277.0 ps** |
| `clk_dsp` port skew (sign-off, worst corner) | 11.4 ps | within 47.05 ps | **36.2 ps** |
| `clk_dsp` skew at SS (layout check) | 87.6 ps | at most 90 ps | **65.0 ps** (52.8 ps at FF against 60) |
| static IR at 1.25 times the power | 2.13% / 2.36% | at most 3% | **1.94% VDD, 2.21% VSS** |
| router markers | 0 | 0 | **0** after the route and after the ECO's route |
| abstract's pins and size | release 1.4's | identical | **identical** (`make pins-match`) |

Release runs R25 (`runs/r25_release.rst`, 3b4ab8f, before the crossing mend), R26
(`runs/r26_release.rst`) and R27 (`runs/r27_release.rst`) were signed off as well; the runs table
(`runs/runs.rst`) gives their figures.

The tree stage (specification, section 9) gives the data path clock gate a net of its own, hangs each
unit's clock gates (tap bank, configuration, MBIST, and the gates that clock registers directly) on one
buffer at the register mean, moves every leaf buffer that stands far from its registers to their centre,
moves a register off a trunk net, hangs the SRAM clock buffers, the port register leaves and the
free tree's other leaves by measurement and settles them, and sizes up each register-only leaf whose
registers' clock slew exceeds 58 ps at SS on the estimate. The global route stage repairs setup to a
floor of +18 ps plus a guard band by class and on the crossings' bounds; repairs hold in two passes,
apart for data and scan-in pins, with margins by class and register over the routed runs R22 to R25
(a register's own margin only raising its class's; the port class's scan-in margin from R27), each
with the RVT delay cells and then with BUFx2 for what they leave; routes the lane again in full;
touches setup up by threshold swaps; repairs hold once more where the full route reads an endpoint
under its margin; and touches setup up once more. Each legalization after a hold repair moves only new
and resized cells, and each threshold swap or resize after one keeps the cells on hold paths
(specification, section 11.1). Power recovery is off.

Earlier releases are rebuilt from their own commits, each with one `make signoff` (8 threads) from a
clean checkout with `build/` empty:

| release | run | commit | what `make signoff` builds there |
|---|---|---|---|
| 1.4 | R20 | 1f6e9ab | release 1.3 from its RTL, then the phase drive inversion ECO on its final database, each signed off, and the ECO's views and integration trials (3 h 17 min in R20) |
| 1.3 | R17 | 8052079 | the lane from its RTL, signed off (2 h 17 min in R17) |

At both commits the sign-off's lock check now fails, since the lock holds release 1.4's testbench as
the ECO's patched copy had it, which the tree holds from release 1.5 on; the layout and every other
check are judged as in those runs.

Release 1.4 is run R20 (`runs/r20_release.rst`). It adds the OUTPUT_CONTROL register (0x0006,
`phase_invert`), which mirrors the phase codes for lanes whose phase modulator has an inverting
driver, as an ECO on release 1.3's final database (`eco/phase_invert` at 1f6e9ab, specification, section 14).
The release run was one `make signoff` on 8 threads from a clean clone of bd1f385 with `build/` empty,
fast-forwarded to f7ca807 during its base detailed route; that commit changes only `signoff/pending`,
documents, `runs/signoff.csv` and the picture script, none of which the base stages read. It took
3 h 17 min (22:49:56 to 02:07:05 UTC) and ended with exit status 0. The run rebuilt release 1.3 identical to R17 (the same final netlist and SPEF) and signed it
off (SIGNOFF PASS, 28 checks), then made the ECO and signed it off. **Release 1.4 is signed off:**
`scripts/signoff.sh dpc_lane_phase_invert` gave SIGNOFF PASS with 29 checks passed, the frozen and
equivalence checks among them, and every project check passing; `signoff run --release` gave
SIGNOFF PASS for both on the release run's results (29 checks for
`dpc_lane`, 30 for `dpc_lane_phase_invert`). The ECO adds 93 cells, removes, resizes and moves none, and reroutes 386 nets (goals: at
most 95, 0 and 500). Its route left no router marker, and the router's checker found none on the
ECO's nets. Setup at SS is +18.7 ps, hold at FF +10.7 ps, and the clk_dsp port skew 11.4, 9.3 and
6.2 ps at SS, TT and FF. The hand-off views rebuilt from the ECO's database keep release 1.3's pins,
and the integration trial and the flat timing of eight copies pass on them (rails 6 of 6 at every copy, no pin
misplaced, ring hops +6,903.6 ps at SS and +331.8 ps at FF; flat, setup +18.7 ps and hold +10.7 ps
inside every copy, hops +6,853.7 ps and +314.1 ps).
`signoff/pending` held no row for it.

The corner spacing errors that the ECO route left in runs R18 and R19 came from the held wires'
shape type: the route holds unchanged nets as special wires, and the router read their rectangles
of shape type NONE with ends extended by half a width, so it placed its own line ends too close to
held ones in the layout. The held shapes are now of type STRIPE, which it reads exactly (design
review EC-7).

![ECO layout](runs/r20_final.png)

The picture is the routed lane of release 1.4 coloured by unit as below, with the ECO's 93 cells in
cyan and widened to show: the flop, its gate and logic in the control strip, and the XOR gates and
buffers beside the DAC phase registers at the east edge.

Release 1.3, the base of the ECO, is run R17 (`runs/r17_release.rst`): one uninterrupted `make signoff` from a clean
checkout of 8052079 with `build/` empty, 2 h 17 min on 8 threads. **The lane is signed off:**
`scripts/signoff.sh` gave SIGNOFF PASS with 28 checks passed and every project check passing, and
`signoff run --release` on R17's results gave SIGNOFF PASS with 29 checks passed. `signoff/pending` held no row for it. The routed
database that is handed over carries no router marker: the detailed route ended with none, and
extracted timing met setup and hold at both corners (+18.4 ps, +10.7 ps), so the ECO passed it
through unchanged. Hold at FF is +10.7 ps against the lane's own margin of 6 ps (specification,
section 11.1). Eight copies timed flat, each with its own SPEF, read the same as the lane alone:
setup +18.4 ps and hold +10.7 ps inside every copy (`doc/integration.rst`, section 1.2). The hand-off
views were built from R17's final database, and eight copies from them linked in a generated top with
every rail on its bumps, every pin on its planned edge and the ring hops met at SS (+6,901.8 ps) and
FF (+331.6 ps).

Run R16 (`runs/r16_tree_margins.rst`) took R15's placement through the new tree, route and ECO and
set the hold margins of the release.

What stays open or thin:

- the layout check's clk_dsp skew of the ECO is 87.6 ps at SS against its budget of 90 ps, because
  the new flop hangs directly on its clock gate and is the earliest register (430.5 ps of insertion
  at SS, against a mean of 472.6 ps);
- the ECO route's last-pass fallback (a further pass with router markers is dropped for the pass
  before it) has not run under make: no pass of R19's or R20's make runs needed it;
- the router's checker marks 174 and 214 places on unchanged nets only in the ECO's two route steps
  (tile edges and the like, which it also marks in release 1.3's own DEF); the route leaves them out
  and rests on the sign-off's routing and drc checks, which found none;
- setup at SS is +18.4 ps; the worst paths start at SDFHx1 scan flops that the setup repairs after
  each hold repair may not size (design review RV-4);
- the deck's DRC ran on its release draw of windows only; no seeded draw was run on R17's GDS;
- the flat trial gives every copy's clock pin an ideal edge, so the skew that the top's own tree puts
  between copies is not in its figures, and the 6 ps hold margin is kept for it;
- the tree stage adds 3,891 hold buffers (R15: 1,353) for the margins, and utilization rose from
  54.04% to 54.62%;
- the polar lanes still spread round the FIR (design review CR-4): anchors at the table pins keep every
  table net under 5.2 um but gained no slack through global route (R14), and stay off.

Release 1.2 was run R15 (`runs/r15_release.rst`), whose ECO left 274 router markers in the routed
database, release 1.1 was run R13, and release 1.0 was run R10 (`runs/r10_release.rst`), which failed
only the clk_dsp port skew at SS (54.7 ps against 47.05 ps).

The outline is a core of 220.050 x 145.260 um and a die of 224.370 x 149.580 um, exactly 3:2
(`die_area_um2` 33,561), sized for 54% utilization of the core less the keep-out. The RTL changed after
its freeze at f4419e8 only by the configuration assertion of f69f6be, which synthesis ignores.

The table below gives the specification's targets against the measured results of R20 (release 1.4,
the ECO) and of R17 (release 1.3, the base on which the ECO was made).

| target | limit | release 1.4, the ECO (R20) | release 1.3, its base (R17) | source |
|---|---|---|---|---|
| throughput | 8 samples a cycle | 8 | 8 (`bench_samples_per_cycle`) | sign-off |
| latency, input register to DAC registers | at most 25 cycles | 23 | 23 (`bench_latency_cycles`) | sign-off |
| clk_dsp period, setup at SS with 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +18.7 ps | +18.4 ps | sign-off |
| hold at FF, 8 ps uncertainty, functional and shift | slack >= 0, and the lane's margin of 6 ps (specification, section 11.1) | +10.7 ps | +10.7 ps | sign-off |
| hold and setup inside each of eight copies timed flat | slack >= 0 | setup +18.7 ps, hold +10.7 ps at every copy; hops +6,853.7 ps and +314.1 ps | setup +18.4 ps, hold +10.7 ps at every copy; hops +6,852.5 ps and +314.1 ps | `make integration-flat` (R20: `make phase-invert-integration` at 1f6e9ab) |
| router markers in the routed database | none | 0; the router's checker: 0 on the ECO's nets | 0 | detailed route (R17: the flow's ECO passed it through; R20: the route passes of section 14.3) |
| port skew of clk_dsp port registers | at most 5% of the period (47.05 ps) | 11.4 ps at SS, 9.3 ps at TT, 6.2 ps at FF | 11.3 ps at SS, 9.2 ps at TT, 6.4 ps at FF | sign-off |
| utilization, core less keep-out | 54% (routed) | 54.66% | 54.62% | `scripts/check_layout.py` |
| die | 3:2, at most 33,700 um2 | unchanged | 224.370 x 149.580 um, 33,561 um2 | sign-off |
| SLVT share | at most 25% of cells | 8.09% | 8.10% | `scripts/check_layout.py` |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7 | no signal above M7 | sign-off routing |
| keep-out 30 x 30 um at the north-east | empty of cells, macros, routing | empty | empty | `scripts/check_layout.py` |
| static IR drop at the workload power | 2.4% per rail (3% at 1.25 times peak) | 1.96% VDD, 2.04% VSS at 105.9 mW | 1.96% VDD, 2.03% VSS at 105.9 mW | sign-off |
| static IR drop at 1.25 times the workload power | 3% per rail | 2.13% VDD, 2.36% VSS at 132.0 mW | 2.11% VDD, 2.36% VSS at 132.0 mW | `scripts/check_layout.py` (R17: `runs/r17_ir_map.png`) |
| clock tree budget | specification, section 5.1 | clk_dsp skew 87.6 ps at SS and 57.3 ps at FF, with the new flop, on its clock gate, the earliest register | clk_dsp skew 62.6 ps at SS and 39.9 ps at FF without the two early registers | `scripts/check_layout.py` |
| clock slew at TT | at most 60 ps | 43.0 ps | 43.0 ps | sign-off clocks |
| scan shift through eight chains | every chain shifts | 8 chains of 1,505 to 1,506 (clk_dsp) and 112 (clk_ring) flops pass | 8 chains of 1,505 to 1,506 (clk_dsp) and 112 (clk_ring) flops pass | `scripts/scan_shift.py` |
| no control output unknown after reset | none | none | none | `tests/four_state/run.sh` |
| coverage | 90% of lines and branches | passes | passes | sign-off |
| power at TT, workload | none set | 105.9 mW | 105.9 mW (`power_mw`); by unit in the specification, section 10.4, from R10 (105.6 mW) | sign-off; R10, `scripts/power_map.py` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.11 with numpy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: side by side, the model tests, generated cases, the four-state reset check and the control strip bench (`tests/unit/control/run.sh`, its reset race tests among them); `signoff run --only lock,design,bench,coverage,mutants` on 6 jobs; and synthesis, floorplan, grid and a quick global placement with the same floorplan on 8 threads, with the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place-global`, `make place`, `make cts`, `make grt`, `make route`, `make eco` (with its extraction), `make final`, `make gds` | the flow by stage, each saved as a database in `build/dpc_lane`; a stage reruns when the content of its inputs changes |
| `make bench-cases` | copies `tests/cases` to `build/phase_invert/src/tests/cases`, where the locked testbench reads them (design review, RV-12); `make ci` and `make signoff` run it first |
| `python3 scripts/class_margins.py` | setup guard bands and hold margins by endpoint class, apart for data and scan-in pins, from the endpoint slacks that the global route and ECO stages write, of one run or several (pairs of `--grt` and `--extracted`, the worse run counting); `--write-register-margins` writes the registers above their class (`flow/hold_register_margins.txt`) |
| `make signoff` | the whole flow to GDS and `scripts/signoff.sh dpc_lane`: the sign-off command with `--record`, the scan shift simulation, the four-state check and the layout checks; then `signoff run --release`, the hand-off views with their pins and size compared with release 1.4's abstract (`make pins-match`, against `runs/r20_abstract_pins.txt`), the integration trial and the flat timing of eight copies; it runs outside CI |
| `python3 scripts/scan_shift.py`, `python3 scripts/check_layout.py` | scan chain trace and shift simulation of the final netlist; utilization, keep-out, pins and macros, SLVT share, clock insertion and skew, the mean insertion at the `frm_*` and `dac_*` port registers at SS, TT and FF against release 1.4's, and the IR map at 1.25 times the workload power on the final database |
| `make views`, `make integration-trial` | the hand-off views from the final database (LEF, Liberty at SS and FF, netlists, SPEF, SDC, database, GDS) into `build/dpc_lane/views`, and eight lanes from those views in a generated top with pin edges, rails and ring hops checked |
| `make integration-flat` | eight copies of the final netlist, each with the final SPEF, timed flat in sta one corner a session (SS setup, FF hold); it fails on negative slack inside a copy, on a ring hop or at a port; `FLAT_LANES=1` times one copy |
| `make scan-en-settle` | the latest `scan_en` arrival at SS at every scan flop and clock gate SE pin of the final database (`build/dpc_lane/reports/scan_en_settle.txt`), the settle time that the integration notes give the test sequence |
| `python3 scripts/power_map.py` | power by unit, density and switched capacitance map from the sign-off's power analysis |
| `python3 -m pytest model/tests` | reference model tests, including the table cell sweep against the angle bound |
| `python3 tests/unit/<unit>/run_*.py` | unit benches of the RTL against the model (fir, polar, unwrap, delay), and `tests/unit/control/run.sh` |

`build/` is a scratch folder and may be a link to a cache folder. Every result is rebuilt from
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the lane testbench and the macro and clock-gate models for simulation |
| `model/` | the bit-exact reference model, the table and tap generators, and their tests |
| `tests/cases/` | testbench vectors written by `scripts/make_cases.py` |
| `tests/unit/` | unit benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's floorplan, grid, scan and placement stages |
| `signoff/` | the lane's sign-off configuration, the specification's limits and the open items |
| `eco/phase_invert/` | release 1.4's phase drive inversion ECO on release 1.3's final database: RTL patch, test patch (bench, model and cases) and the ECO script by step; outside the build and CI, since the lane now holds the change in its RTL, and run at 1f6e9ab, where its make targets and sign-off configuration stand |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, the sign-off record (`signoff.csv`) and release 1.4's abstract pins (`r20_abstract_pins.txt`, written by `scripts/pins_match.py --write`) |
