# dpc_lane: one lane of the Portia-DPC transmit precompensator

`dpc_lane` is one lane of an eight-lane direct-detection optical DSP in ASAP7 at 1.0625 GHz. It takes
eight PAM4 symbols a cycle from the framer, precompensates chromatic dispersion with a complex 15-tap
FIR, converts each field sample to polar form through eight 256x32 table SRAMs and a CORDIC, unwraps
the phase with a one-cycle accumulator, aligns the amplitude in two 128x64 delay SRAMs with a Farrow
filter, and drives a 64-bit amplitude DAC bus and a 64-bit phase DAC bus. A 16-bit register ring at
125 MHz loads it. The block is hardened once and placed eight times.

![placement](runs/r04_place.png)

The picture is the placed lane of run R04, coloured by unit: FIR blue, polar green, unwrap orange,
delay line and Farrow magenta, control red, SRAMs dark grey, the keep-out outlined at the north-east.

## Status

The lane is not signed off. The RTL, the testbench, the constraints and the flow through placement
are in place. Clock trees, scan chains, routing, GDS and a whole sign-off run are not done yet, and
every open item is listed in `signoff/pending`.

The table below gives the specification's targets against the measured results.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 8 samples a cycle | 8.000 (`bench_samples_per_cycle`) | signoff bench, R05 |
| latency, input register to DAC registers | at most 25 cycles | 23 (`bench_latency_cycles`) | signoff bench, R05 |
| clk_dsp period, setup at SS with 5% OCV, 28 ps uncertainty | 941 ps, WNS >= -47 ps at placement | +12.5 ps at detailed placement, ideal clocks | R04, 9f93fa1 |
| utilization, core less keep-out | 54% (routed) | 48.5% at placement | R04, 9f93fa1 |
| SLVT share | at most 25% of cells | 7.3% at placement | R04, 9f93fa1 |
| signal layers | M1 to M7, M8 and M9 power only | flow setting M7; no routing yet | check_floorplan |
| keep-out 30 x 30 um at the north-east | empty of cells, macros, routing | empty (placement and routing blockages M1 to M9) | check_floorplan, R04 |
| static IR drop at 1.25 times peak | 3% per rail (2.4% at the workload power) | not run | pending |
| hold at FF, 8 ps uncertainty | no violation | not run (no clock tree) | pending |
| placed instances | about 48,000 planned | 92,105 at placement (R02 explains the correction) | R04, 9f93fa1 |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.11 with numpy and pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases, `signoff run --only lock,design,bench,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make place-global`, `make place` | the flow by stage, each saved as a database in `build/dpc_lane`; a stage reruns when the content of its inputs changes |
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
