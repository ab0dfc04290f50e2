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

![Placed design](runs/placed.png)

The picture shows the placed design of run `place_lb4`: SRAM pairs (red) in
two stacks at the west and east core edges with their channels (yellow), the
standard cells in the strip between them and in the gaps that face the west
and east link pads.

## Status

The design is not signed off. The RTL, the testbench, the constraints of the
four modes and the flow through global placement exist at full size, and CI
holds them there. First runs of scan stitching, the clock tree and global
routing exist (`runs/scan_stitch.rst`, `runs/cts_base.rst`,
`runs/groute_base.rst`): global routing has no overflow, but the east link and
the BIST outputs miss setup and hold, so detailed routing has not been
started. Routing, GDS and the sign-off runs that need a layout are still to
come, and every layout, deck and timing check of the sign-off command stands
open in `signoff/pending`. The RTL is not frozen.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at the slow corner | placed, ideal clocks: core_clk +0.10 ns, east outputs -0.31 ns (3.7% of the period); no routed timing yet | `place_lb4` |
| Hold at the fast corner | met | -0.37 ns after the first global route, two corners in one session | `groute_base` |
| West link throughput | 211 words per 1,000 core cycles | 211.85 | bench `test=workload` |
| Hits lost at rated occupancy | 0 | 0 | bench `test=workload` |
| Trigger latency, empty queues | at most 14 core cycles | 10 | bench `test=latency` |
| Standard cells | about 31,000 | 32,731 logic cells, 40,584 with buffers and ties (`LB_DEPTH` 4) | `synth_lb4` |
| Starting utilization | 53% | 52.5% | `place_lb4` |
| Signal layers | Metal1 to Metal5 | `MAX_ROUTING_LAYER` Metal5, checked; global route on Metal2 to Metal5 with no overflow | `place_lb4`, `groute_base` |
| Scan groups | no group over 30%, chains within 5% | 25.0% in every group, eight chains of 819 flops (first stitching, not yet simulated) | `scan_stitch` |
| Static IR drop | 2% per rail at 1.25 times each mode's power | not run | none |
| Hold buffers | under 8% of cell area | not run | none |
| Sign-off | SIGNOFF PASS in func and shift | lock, design, bench and mutants pass, and the early run on the placed database passes lock, sdc, constrained and exceptions; the rest is open | CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bluffton_chip` is the top with the pad ring |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the event-building protocol (`make model`) |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and our own Tcl hooks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | CI script and the floorplan target check |
| `doc/` | specification, interface, design review, test plan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Yosys with its slang frontend, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, `jq`, and `rumur` with GCC for
the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench through `signoff`, the flow through global placement with its checks, the floorplan target check, and `signoff run --early` on the placed database |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make place` | the flow up to synthesis or global placement in `build/flow` |
| `make cts`, `make groute` | scan stitching and the clock tree, then global routing, outside CI |
| `make floorplan-check` | utilization, keep-outs, pad sides, macro orientation, layers and core height of the placed design |
| `make picture` | `runs/placed.png` from the placed database |
| `make model` | the Murphi models, outside CI: the design's rules must pass and the rejected rules must give counterexamples (`doc/model.rst`) |

`build/` is the build folder and is not part of the repository.

## Own checks beside the sign-off command

The sign-off command judges the bench, the netlist, timing, layout and the
decks. The project's own scripts cover what it does not measure: the flow's
placement checks (`flow/place_checks.tcl`: constraints that match nothing,
unconstrained endpoints, macro legality and unconnected supplies) and the
floorplan target check (`scripts/check_floorplan.tcl`). The scan shift
simulation, the BIST simulation on the final netlist, the four-state reset
simulation and the hold-buffer share come with the routed design and do not
exist yet. `flow/clock_report.tcl` reports the four quadrant trees after the
clock tree (0.44 ns between their mean arrivals in `cts_base`).
