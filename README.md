# Biak-DGU

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of a
columnar analytics accelerator. For each column chunk it takes a 16-row selection bitmap a
cycle and a stream of bit-packed dictionary codes (1 to 11 bits), keeps the selected rows,
looks each code up in a 2,048-entry dictionary of 64-bit values held in eight SRAM banks
and two mirrors, and returns the values in row order, eight to a 512-bit beat. It is
hardened flat in ASAP7 at 1.0 GHz with eight lanes and ten `fakeram_256x64` SRAMs.

![routed layout](runs/final.png)

The picture is the final database of run route-6 (RTL of commit 192f26c): SRAMs in green,
channel keep-outs in blue, cell area per square micron in grey with fillers and taps left
out, pins in red.

## Status

The base revision is **signed off**: `signoff run signoff/dgu.toml` ended with SIGNOFF PASS
(run signoff-4), with no sign-off item pending, and `runs/signoff.csv` holds its figures. The
RTL is frozen at commit 192f26c. The ECO revision is not signed off yet (see Open items). The figures below
are those of run signoff-4 and of the project's own checks on the same database, built by
the flow of commit 4aaad20 ([runs/signoff-4.rst](runs/signoff-4.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +10.1 ps setup at SS in functional mode; shift mode +416.6 ps | signoff-4 |
| hold, FF and SS, 8 ps uncertainty | slack >= 0 | +11.0 ps FF, +19.3 ps SS, both modes | signoff-4 |
| clock skew, flops and SRAM clock pins | 80 ps | 55.5 ps (sign-off); 68.5 ps SS and 43.9 ps FF (`make check-clock`, late arrivals) | signoff-4 |
| port registers near the mean clock arrival | 50 ps | 30.8 ps | signoff-4 |
| `sel_` and `val_` port reserve for the ECO | 130 ps | `sel_` inputs +140.2 ps, `sel_ready` +216.4, `val_ready` +158.5, `val_` outputs +328.5 | `flow/report_paths.tcl` on signoff-4's database |
| `dict_` port reserve for the ECO | 150 ps | inputs +192.9 ps, `dict_ready` +311.6 ps | `flow/report_paths.tcl` on signoff-4's database |
| conflict-free throughput | >= 1.0 value per lane per cycle | 1.000 | signoff-4 |
| conflict-free latency | <= 13 cycles | 12 | signoff-4 |
| lanes | 6 to 10 | 8 | |
| standard cells | about 50,000 (estimate) | 47,626 synthesized, 57,826 placed in the final database (7,248 um2) | signoff-4 |
| outline | rectangle 3:2, long edges west and east, 50% start | core 131.00 x 195.48 um (1.492), die 133.16 x 199.80 um (26,606 um2); 50.0% at floorplan, 56.2% final | signoff-4 |
| scan | 16 chains, full scan, clock gating | 16 chains (15 on `clk`, 1 on `reg_clk`) shift through on the final netlist; 44 clock gates | `make check-scan` on signoff-4's database |
| SLVT share | <= 35% of cells | 18.5% | `make check-vt` on signoff-4's database |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 460,169 um; no router marker, DRC and LVS pass | signoff-4 |
| static IR drop at 2 mW per SRAM | <= 2% per rail | VDD 1.11%, VSS 1.01% from the stated bump sites, with 4.88 mW per SRAM | signoff-4 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-4 |
| ECO revision | own limits and frozen checks, clock arrival within 5 ps of the base | not signed off: clock arrivals move by up to 8.35 ps (eco-3) and 11.11 ps (eco-5); on eco-3 sign-off failed routing and DRC (corner spacing) and slew, while timing (+4.8 ps setup, +11.8 ps hold), frozen and the 0.57% goal passed | signoff-eco-1, eco-5 |

## Open items

- The limits give each SRAM 2 mW on top of the 2.88 mW that its Liberty view already
  states, so sign-off analyses 4.88 mW per SRAM where the target names 2 mW. The grid
  meets 2% at the higher figure. The item stands in `signoff/pending` under a key of the
  project's own, which sign-off does not read.
- One routed net, the 61 loads of `place5453`, reaches 318.3 ps of slew against the
  320 ps limit. Its driver is already the SLVT twin, and a larger buffer needs a new
  placement and route ([signoff-3](runs/signoff-3.rst)).
- The hold repair after the clock tree stops at -23.3 ps on mirror 1's address pins
  (RSZ-0064), and the repair after global routing closes them. Why the first one stops
  was not found ([route-6](runs/route-6.rst)). On the CTS database the worst of those
  paths already has six hold buffers and 722 ps of setup slack at SS, so setup headroom is
  not what stops the repair.
- One mutant survives, the entry mux of `dgu_sel_in` for a pop of one. Sign-off proves it
  equivalent: nothing is accepted while the queue holds three beats, and the entry that
  it writes is replaced before it is read.
- Coverage leaves the default arm of the counter select in `dgu_counters`, which no legal
  input reaches.
- The Murphi models run at two lanes, since three lanes did not finish in five minutes;
  `model/murphi/README.rst` says what they leave out.
- The ECO revision is not signed off. Its scripts (`flow/eco.tcl`, `flow/eco_route.tcl`,
  `flow/eco_clean.tcl`) move the `dict_` pins and their port buffers, buffer the nets that
  the move lengthens, and route incrementally with the clock nets held. The clock arrival
  check fails, because rerouted signal wires change the coupling of the clock nets: the new
  dictionary wires beside the west-third clock roots moved arrivals by up to 8.35 ps
  ([eco-3](runs/eco-3.rst)), and widening the held trunks pushed neighbours away and made
  every arrival 7.2 ps early on average ([eco-5](runs/eco-5.rst)). On eco-3 the router also
  left 28 corner spacing errors against the held clock wires, and a moved input buffer broke
  the slew limit. The committed scripts are those of eco-5, whose clean-up route stopped
  with DRT-1231, so no final database has been built with them yet, and `make eco` stops
  at that stage (`make signoff` signs off the base before it).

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
| `make signoff` | every stage to GDS for both revisions, the hand-off views, the project's own checks and the whole sign-off run of each revision (`make signoff-base` for the base alone) |
| `make views` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) in `build/views` |
| `make eco`, `make eco-views` | the ECO revision on the routed base (`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/eco_clean.tcl`, `flow/eco_final.tcl`) in `build/dgu-eco`, and its hand-off views with the ECO scripts in `build/views-eco` |
| `make check-eco` | the clock arrival of every flop and SRAM clock pin against the base at SS and FF, and the skew, SLVT and scan checks on the ECO database |

`build/` holds every result and is rebuilt from the committed files. A stage runs again
when the content of its inputs changes. Detailed routing runs on 12 threads
(`ROUTE_THREADS`), since its result depends on the count. The routing stage took
170 minutes and 27 GB in route-6. Placement repeated exactly when it was last tested,
in place-3, where a rebuild gave identical databases, and a clean clone of commit 3da5d74
rebuilt the synthesized netlist and the floorplan, placement and clock tree databases
identical to those of route-6 (same MD5). Its routing stage was stopped to free memory for
the ECO, so the routed databases have not been rebuilt a second time.
