# Biak-DGU

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of a
columnar analytics accelerator. For each column chunk it takes a 16-row selection bitmap a
cycle and a stream of bit-packed dictionary codes (1 to 11 bits), keeps the selected rows,
looks each code up in a 2,048-entry dictionary of 64-bit values held in eight SRAM banks
and two mirrors, and returns the values in row order, eight to a 512-bit beat. It is
hardened flat in ASAP7 at 1.0 GHz with eight lanes and ten `fakeram_256x64` SRAMs.

![placed layout](runs/place.png)

The picture is the placed database of the run named in the table below: SRAMs in green,
channel keep-outs in blue, cell area per square micron in grey, pins in red.

## Status

The design is **not signed off**. The RTL is frozen at commit 192f26c. The bench, the
constraints and the flow through the clock tree and global routing have run on the full
design; detailed routing of run route-5 is in progress, and the whole sign-off run waits
for its database. Figures come from the runs in [runs/](runs/runs.rst), each named with
its commit.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +1.5 ps after the clock tree, -21.0 ps on global-route parasitics after repair; routed figure open | cts-5, route-5 (192f26c) |
| hold, FF and SS, 8 ps uncertainty | slack >= 0 | +14.0 ps FF after the clock tree, +10.1 ps FF on global-route parasitics; SRAM input hold at FF +14.0 ps | cts-5, route-5 (192f26c) |
| clock skew, flops and SRAM clock pins | 80 ps | 76.9 ps SS after the clock tree (estimated wires) | cts-5 (192f26c) |
| port registers within 50 ps of the mean clock arrival | 5% of the period | latest about +40 ps midway at SS (estimated wires) | cts-5 (192f26c) |
| `sel_` and `val_` port reserve for the ECO | 130 ps | after the clock tree: +96.3 ps `sel_` inputs (short by 33.7 ps), +204.8 `sel_ready`, +153.8 `val_ready`, +307.2 `val_` outputs | cts-5 (192f26c) |
| `dict_` port reserve for the ECO | 150 ps | after the clock tree: +199.9 ps inputs, +302.4 ps `dict_ready` | cts-5 (192f26c) |
| conflict-free throughput | >= 1.0 value per lane per cycle | 1.000 | bench (503d0bc) |
| conflict-free latency | <= 13 cycles | 12 | bench (503d0bc) |
| lanes | 6 to 10 | 8 | |
| standard cells | about 50,000 (estimate) | 47,626 synthesized, 48,514 placed, 53,475 after the clock tree with 3,566 hold buffers | place-3, cts-5 |
| outline | rectangle 3:2, long edges west and east, 50% start | core 131.00 x 195.48 um (1.492), die 133.16 x 199.80 um; 50.0% at floorplan, 53% placed | place-3 |
| scan | 16 chains, full scan, clock gating | 16 chains (15 on `clk`, 1 on `reg_clk`), reordered by clock leaf after the tree; 44 clock gates | cts-5 |
| SLVT share | <= 35% of cells | 27.6% synthesized, 19.5% after the clock tree | place-3, cts-4 |
| routing layers | signals M1 to M7, M8 and M9 for power | global routing M2 to M7 with no overflow; detailed routing in progress | route-5 (192f26c) |
| static IR drop at 2 mW per SRAM | <= 2% per rail | open; bump feed points are stated in the specification | |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants (29 of 30, 20 of 20) and coverage (lines 99.9%, branches 99.8%) pass; the early run passes; the rest is open | bench (503d0bc), place-3 |
| ECO revision | own limits and frozen checks | not started | |

## Open items

- Detailed routing, fill, GDS and the whole sign-off run of the base revision, including
  IR drop, DRC and LVS.
- The `sel_` inputs hold 96.3 ps after the clock tree, short of the 130 ps that the base
  keeps for the ECO's 650 ps budget. Delaying their registers' clocks was tried (cts-4) and
  put them outside the 50 ps window that sign-off allows port registers.
- One mutant survives, the entry mux of `dgu_sel_in` for a pop of one, which is argued
  invisible at the ports: nothing is accepted while the queue holds three beats, and the
  entry that it writes is replaced before it is read.
- Coverage leaves the default arm of the counter select in `dgu_counters`, which no legal
  input reaches.
- The Murphi models run at two lanes, since three lanes did not finish in five minutes;
  `model/murphi/README.rst` says what they leave out.
- The ECO revision has not been started.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog of `dgu`, one module a file |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `model/murphi/` | the Murphi models of arbitration (`make model`) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, a stage a script |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own checks (scan shift, four-state), their cases and simulation models of kit cells |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
Rumur for `make model`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, synthesis through placement with its setup checks, early sign-off and the floorplan check |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every stage to GDS, the hand-off views, the project's own checks and the whole sign-off run |
| `make views` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) in `build/views` |

`build/` holds every result and is rebuilt from the committed files. A stage runs again
when the content of its inputs changes.
