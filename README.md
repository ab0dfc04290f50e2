# Bluffton-EOC

Bluffton-EOC is the triggered event-assembly chip of a tracker pixel module, in
IHP SG13G2. It takes hit and trigger words from the front-end tier on an 8-bit
west link at 100 MHz, keeps each hit in a latency buffer of its region until
the trigger stream has passed it, copies the hits that a trigger selects into
one 512x32 SRAM FIFO per core column, and sends events (header, hits,
trailer) on an 8-bit east link at half the 118 MHz core clock. Configuration
and status go over SPI. The chip has eight core columns of four regions, a
queue of 16 triggers, eight SRAMs, a 72-pad ring and staggered-clock scan with
memory BIST.

![Routed layout](runs/routed.png)

The picture shows the hand-off GDS of run `eco` on Metal2 to Metal5 (TopMetal1 and TopMetal2,
which carry the power grid over the whole core, are left out): SRAM pairs in two stacks at the
west and east core edges, the standard-cell strip between them, the 72-pad ring and the seal ring.

## Status

The design is routed, sealed and filled, and `make signoff` has run on it in every variant
(`runs/signoff_final.rst`). It is not signed off. Both whole runs ended SIGNOFF FAIL, because
the pending list was completed while they ran; every failing item now stands in
`signoff/pending` with its figure, and the electrical check run again with that list gave OPEN. Setup and hold pass in every mode
at every corner, and so do LVS, DRC (main rules and density), antenna, IR drop in func and bist,
crossings, equivalence, gatesim and the project's own checks. Open are slew and capacitance at
SRAM pins (worst 0.97 ns against 0.595 ns and 81 fF against 64 fF), the shift workload's clock
period and with it shift power and IR, the record row, and the routing check's count of the bond-pad ports on TopMetal2, which
the locked limit `top_layer = "Metal5"` counts as signal layers.

RTL freeze: the RTL is frozen at commit `e890b61` (port registers for the BIST results). Later
RTL changes need a reason from a report, a review or a failing test.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at the slow corner | setup slack +0.394 ns in every mode, extracted | `signoff_final` |
| Hold at the fast corner | met | hold slack +0.041 ns in every mode and corner | `signoff_final` |
| West link throughput | 211 words per 1,000 core cycles | 211.85 | bench `test=workload` |
| Hits lost at rated occupancy | 0 | 0 | bench `test=workload` |
| Trigger latency, empty queues | at most 14 core cycles | 10 | bench `test=latency` |
| Standard cells | about 31,000 | 32,673 logic cells at synthesis, 40,658 with buffers and ties | `signoff_final` |
| Starting utilization | 53% | 52.5% | `place_lb4` |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5, none above; the 48 signal ports sit on TopMetal2 bond pads | `signoff_final` |
| Scan groups | no group over 30%, chains within 5% | 25.0% in every group, chains of 819 and 820 flops; shift simulation passes on all eight chains | `signoff_final` |
| Quadrant trees | balanced | means 0.108 ns apart (limit 0.15 ns) | `signoff_final` |
| Static IR drop | 2% per rail at 1.25 times each mode's power | 0.68% in func, 0.73% in bist, at the workload's power (limit 1.6%); shift not measured, since the shift workload's period fails | `signoff_final` |
| Hold buffers | under 8% of cell area | 0.34 (168 cells)% | `signoff_final` |
| Sign-off | SIGNOFF PASS in func and shift | not met: FAIL in both whole runs, every failing item on `signoff/pending` (electrical at SRAM pins, bond-pad ports on TopMetal2, shift workload period and shift IR, record) | `signoff_final` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bluffton_chip` is the top with the pad ring |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the event-building protocol (`make model`) |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and our own Tcl hooks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | CI, sign-off and GDS scripts and the project's own checks |
| `doc/` | specification, interface, design review, test plan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | benches of the netlist simulations |

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Yosys with its slang frontend, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, KLayout with its Python module
(`$PYTHON_EXE`), Icarus Verilog, `jq`, and `rumur` with GCC for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, the floorplan target check, and `signoff run --early` on the placed database |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make place` | the flow up to synthesis or global placement in `build/flow` |
| `make cts`, `make groute`, `make route` | scan stitching and the clock tree with hold repair at the fast corner in each mode, global routing, detailed routing |
| `make final` | fill, extraction and the final views, the timing ECO on the routed database, and the final stage again |
| `make gds` | seal ring and Activ, GatPoly and metal fill, with a density report, into `build/gds/bluffton_chip.gds` |
| `make signoff` | everything above, then `signoff` in the func and shift variants, power and IR with the bist activity, and the own checks; `build/signoff_logs/summary.txt` lists the verdicts, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | hand-off views in `build/views`: GDS, netlist, SPEF at maximum, typical and minimum RC, the SDC of every mode, LEF, and Liberty of the slow, typical and fast corners, each timed on its own corner's SPEF; the views check compares their pins with the netlist (`views-check-faults` plants a renamed and a missing pin) |
| `make pad-map` | `doc/pad_map.rst` from the routed database |
| `make power-doc`, `make port-doc` | `doc/power.rst` with the drop maps, and `doc/port_slack.rst`, from the sign-off folders in `build/signoff` |
| `make antenna-strict` | the kit's antenna deck without diode credit on the hand-off GDS |
| `make floorplan-check`, `make layout-check` | the floorplan targets, and the hold-buffer share, quadrant trees and scan balance of a database (`layout-check-faults` plants a fault for each row) |
| `make picture`, `make routed-picture` | `runs/placed.png` from the placed database, `runs/routed.png` from the hand-off GDS |
| `make model` | the Murphi models, outside CI: the design's rules must pass and the rejected rules must give counterexamples (`doc/model.rst`) |

`build/` is the build folder and is not part of the repository.

## Own checks beside the sign-off command

The sign-off command judges the bench, the netlist, timing, layout and the decks. The project's
own scripts cover what it does not measure, and each was seen to fail on a bad input
(`doc/testplan.rst`):

| Script | What it checks |
|---|---|
| `flow/place_checks.tcl` | constraints that match nothing, unconstrained endpoints, macro legality and unconnected supplies after placement |
| `scripts/check_floorplan.tcl` | utilization at the first floorplan, keep-outs, pad sides, macro orientation, layers, core height |
| `scripts/check_layout.tcl` | hold-buffer share, insertion delay and skew of the four quadrant trees, SRAM clocks on their trees, scan group shares and chain balance |
| `scripts/scan_sim.py` | chains traced from the netlist, flush and capture through all eight chains under the tester waveform |
| `scripts/netlist_sim.sh` | four-state reset simulation and the BIST run on the final netlist in Icarus with the kit's models |
| `scripts/gds_density.py` | the density of every layer, globally and in 800 um windows, of the hand-off GDS |
