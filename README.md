# Biak-DGU

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of a
columnar analytics accelerator. For each column chunk it takes a 16-row selection bitmap a
cycle and a stream of bit-packed dictionary codes (1 to 11 bits), keeps the selected rows,
looks each code up in a 2,048-entry dictionary of 64-bit values held in eight SRAM banks
and two mirrors, and returns the values in row order, eight to a 512-bit beat. It is
hardened flat in ASAP7 at 1.0 GHz with eight lanes and ten `fakeram_256x64` SRAMs.

![routed layout](runs/final.png)

The picture is the final database of run route-5 (commit 192f26c RTL, flow of commit
bb287cd): SRAMs in green, channel keep-outs in blue, cell area per square micron in grey
with fillers and taps left out, pins in red.

## Status

The design is **not signed off**. The RTL is frozen at commit 192f26c. The base revision
has been routed with no router marker (route-5), streamed to GDS, and run through the
whole sign-off once (signoff-1): 24 checks pass, and IR drop, hold, two constraint checks
and the run record failed. The timing checks were run again with corrected shift
constraints (signoff-2), which left one hold miss of 3.9 ps. Each remaining miss stands
in `signoff/pending`. The figures below are those of signoff-1 and signoff-2, on the same
database, and were read at commit 0bffe4c.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +12.4 ps setup at SS, functional mode; shift mode +442.9 ps | signoff-1 (bb287cd) |
| hold, FF and SS, 8 ps uncertainty | slack >= 0 | +15.1 ps SS; -3.9 ps FF at the chip enable of mirror 1, in both modes; every other endpoint met | signoff-2 (0bffe4c) |
| clock skew, flops and SRAM clock pins | 80 ps | 49.5 ps (sign-off); 63.0 ps SS and 43.5 ps FF (`flow/report_clock.tcl`, late arrivals) | signoff-1 (bb287cd) |
| port registers near the mean clock arrival | 50 ps | 26.5 ps | signoff-1 (bb287cd) |
| `sel_` and `val_` port reserve for the ECO | 130 ps | routed: +112.4 ps `sel_` inputs (short by 17.6 ps), +212.7 `sel_ready`, +169.4 `val_ready`, +289.0 `val_` outputs | `flow/report_paths.tcl` on signoff-1's database |
| `dict_` port reserve for the ECO | 150 ps | routed: +217.7 ps inputs, +323.5 ps `dict_ready` | `flow/report_paths.tcl` on signoff-1's database |
| conflict-free throughput | >= 1.0 value per lane per cycle | 1.000 | signoff-1 |
| conflict-free latency | <= 13 cycles | 12 | signoff-1 |
| lanes | 6 to 10 | 8 | |
| standard cells | about 50,000 (estimate) | 47,626 synthesized, 53,526 placed in the final database (6,932 um2) | signoff-1 |
| outline | rectangle 3:2, long edges west and east, 50% start | core 131.00 x 195.48 um (1.492), die 133.16 x 199.80 um (26,606 um2); 50.0% at floorplan, 55.0% final | signoff-1 |
| scan | 16 chains, full scan, clock gating | 16 chains (15 on `clk`, 1 on `reg_clk`) shift through on the final netlist; 44 clock gates | `make check-scan` on signoff-1's database |
| SLVT share | <= 35% of cells | 19.8% | `make check-vt` on signoff-1's database |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 454,491 um; no router marker, DRC and LVS pass | signoff-1 |
| static IR drop at 2 mW per SRAM | <= 2% per rail | VDD 3.94%, VSS 2.68% from the stated bump sites, with 4.88 mW per SRAM | signoff-1 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, slack (one hold endpoint) and record; every other check passes | signoff-1, signoff-2 |
| ECO revision | own limits and frozen checks | not started | |

## Open items

- IR drop misses 2% on both rails. The M8 and M9 straps (1.6 um at a 10.8 um pitch) are
  too thin for 62 mW on this die, and the floorplan stage must widen them. The SRAMs are
  analysed at 4.88 mW each, because the limits add 2 mW to the power that their Liberty
  view already gives (2.88 mW), while the target names 2 mW per SRAM.
- One hold miss at FF (-3.9 ps, the chip enable of mirror 1, in both modes). A buffered
  repair on the routed database stopped with DRT-1231, and a threshold swap of the SRAM's
  clock buffer alone leaves -0.06 ps ([route-5](runs/route-5.rst)).
- `runs/signoff.csv` has not been recorded, since the one whole run (signoff-1) read a
  shift SDC that was being edited.
- The `sel_` inputs hold 112.4 ps routed, short of the 130 ps that the base keeps for
  the ECO's 650 ps budget. Delaying their registers' clocks was tried (cts-4) and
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
when the content of its inputs changes. Detailed routing runs on 12 threads
(`ROUTE_THREADS`), since its result depends on the count, and needs about 24 GB and
100 minutes. Placement repeats exactly: a rebuild from the committed scripts gave
databases identical to those of place-3.
