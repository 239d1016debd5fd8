# dpc_lane: one lane of the Portia-DPC transmit precompensator

`dpc_lane` is one lane of an eight-lane direct-detection optical DSP in ASAP7 at 1.0625 GHz. It takes
eight PAM4 symbols a cycle from the framer, precompensates chromatic dispersion with a complex 15-tap
FIR, converts each field sample to polar form through eight 256x32 table SRAMs and a CORDIC, unwraps
the phase with a one-cycle accumulator, aligns the amplitude in two 128x64 delay SRAMs with a Farrow
filter, and drives a 64-bit amplitude DAC bus and a 64-bit phase DAC bus. A 16-bit register ring at
125 MHz loads it. The block is hardened once and placed eight times.

![layout](runs/r13_final.png)

The picture is the routed lane of run R13, whose layout R15 repeats, on the 3:2 outline, coloured by
unit: FIR blue, polar green, unwrap orange, delay line and Farrow magenta, control red, SRAMs dark grey,
the keep-out outlined at the north-east.

## Status

Release 1.2 is run R15 (`runs/r15_release.rst`): one uninterrupted `make signoff` from a clean
checkout of e4dc72c with `build/` empty, 3 h 32 min on 8 threads. **The lane is signed off:**
`scripts/signoff.sh` gave SIGNOFF PASS with 28 checks passed and every project check passing, and
`signoff run --release` on R15's results gave SIGNOFF PASS with 29 checks passed. `signoff/pending`
holds no row. The hand-off views were built from R15's final database, and eight copies from them
linked in a generated top with every rail on its bumps, every pin on its planned edge and the ring
hops met at SS (+6,928.1 ps) and FF (+332.3 ps) (`runs/r15_release.rst`, section 3).

R15 repeats release 1.1, run R13 (`runs/r13_release.rst`), whose ECO was fixed between two parts of
its run: every stage report, the final netlist and the GDS's contents are the same, so the picture
and the IR map of R13 show R15's layout.

What stays open or thin:

- the ECO's route ended with 274 router markers, most between the rails and clock nets that carry the
  tree's double-spacing rule; the sign-off's routing, DRC and LVS checks passed, and seven draws of the
  deck (the release's and `--seed` 1 to 6) passed on windows that hold 257 of the markers, while 17,
  two of them cut spacing on V5, lie where no draw checked (`runs/r15_release.rst`, section 4);
- the ECO's first route stops on DRT-1231 at two FIR flops that it does not touch, which costs about
  35 minutes;
- clock slew at TT is 58.5 ps against 60 ps, at a handshake register on the subtree that the tree stage
  taps earlier for the port registers;
- hold before the ECO misses by 10.4 ps at the delay SRAM `u_ram_high`, so the ECO is still needed;
- the polar lanes still spread round the FIR (design review CR-4): anchors at the table pins keep every
  table net under 5.2 um but gained no slack through global route (R14), and stay off.

Release 1.1 was run R13, and release 1.0 was run R10 (`runs/r10_release.rst`), which failed only the
clk_dsp port skew at SS (54.7 ps against 47.05 ps).

The outline is a core of 220.050 x 145.260 um and a die of 224.370 x 149.580 um, exactly 3:2
(`die_area_um2` 33,561), sized for 54% utilization of the core less the keep-out. The RTL changed after
its freeze at f4419e8 only by the configuration assertion of f69f6be, which synthesis ignores.

The table below gives the specification's targets against the measured results of R15.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 samples a cycle | 8 (`bench_samples_per_cycle`) | R15 sign-off |
| latency, input register to DAC registers | at most 25 cycles | 23 (`bench_latency_cycles`) | R15 sign-off |
| clk_dsp period, setup at SS with 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +20.0 ps | R15 sign-off |
| hold at FF, 8 ps uncertainty, functional and shift | slack >= 0 | +2.2 ps | R15 sign-off |
| port skew of clk_dsp port registers | at most 5% of the period (47.05 ps) | 12.0 ps at SS, 9.7 ps at TT, 6.6 ps at FF | R15 sign-off |
| utilization, core less keep-out | 54% (routed) | 54.04% | R15, `scripts/check_layout.py` |
| die | 3:2, at most 33,700 um2 | 224.370 x 149.580 um, 33,561 um2 | R15 sign-off |
| SLVT share | at most 25% of cells | 8.31% | R15, `scripts/check_layout.py` |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7 | R15 sign-off routing |
| keep-out 30 x 30 um at the north-east | empty of cells, macros, routing | empty | R15, `scripts/check_layout.py` |
| static IR drop at the workload power | 2.4% per rail (3% at 1.25 times peak) | 1.93% VDD, 2.00% VSS at 105.4 mW | R15 sign-off |
| static IR drop at 1.25 times the workload power | 3% per rail | 2.09% VDD, 2.31% VSS at 132.0 mW (`runs/r13_ir_map.png`, the same layout) | R15, `scripts/check_layout.py` |
| clock tree budget | specification, section 5.1 | clk_dsp skew 79.6 ps at SS and 50.4 ps at FF without the two early registers | R15, `scripts/check_layout.py` |
| clock slew at TT | at most 60 ps | 58.5 ps | R15 sign-off clocks |
| scan shift through eight chains | every chain shifts | 8 chains of 1,505 to 1,506 (clk_dsp) and 112 (clk_ring) flops pass | R15, `scripts/scan_shift.py` |
| no control output unknown after reset | none | none | R15, `tests/four_state/run.sh` |
| coverage | 90% of lines and branches | passes | R15 sign-off |
| power at TT, workload | none set | 105.4 mW (`power_mw`); by unit in the specification, section 10.4, from R10 (105.6 mW) | R15 sign-off; R10, `scripts/power_map.py` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.11 with numpy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (10 minutes on 15 cores at 62c358b): side by side, the model tests, generated cases and the four-state reset check; `signoff run --only lock,design,bench,coverage,mutants` on 4 jobs; and synthesis, floorplan, grid and a quick global placement with the same floorplan on 8 threads, with the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place-global`, `make place`, `make cts`, `make grt`, `make route`, `make eco` (with its extraction), `make final`, `make gds` | the flow by stage, each saved as a database in `build/dpc_lane`; a stage reruns when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `scripts/signoff.sh`: the sign-off command with `--record`, the scan shift simulation, the four-state check and the layout checks; it took 3 h 32 min in R15 on 8 threads and runs outside CI |
| `python3 scripts/scan_shift.py`, `python3 scripts/check_layout.py` | scan chain trace and shift simulation of the final netlist; utilization, keep-out, pins and macros, SLVT share, clock insertion and skew, and the IR map at 1.25 times the workload power on the final database |
| `make views`, `make integration-trial` | the hand-off views from the final database (LEF, Liberty at SS and FF, netlists, SPEF, SDC, database, GDS) into `build/dpc_lane/views`, and eight lanes from those views in a generated top with pin edges, rails and ring hops checked |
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
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
