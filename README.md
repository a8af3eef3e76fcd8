# Biak-DGU

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of a
columnar analytics accelerator. For each column chunk it takes a 16-row selection bitmap a
cycle and a stream of bit-packed dictionary codes (1 to 11 bits), keeps the selected rows,
looks each code up in a 2,048-entry dictionary of 64-bit values held in eight SRAM banks
and two mirrors, and returns the values in row order, eight to a 512-bit beat. It is
hardened flat in ASAP7 at 1.0 GHz with eight lanes and ten `fakeram_256x64` SRAMs.

![base layout with spare cells](runs/final.png)

Final database of the base of release 1.1 (run route-7, signoff-6), on the RTL of commit
192f26c: SRAMs in green, channel keep-outs in blue, cell area per square micron in grey
with fillers and taps left out, pins in red, and the 42 spare cell groups in yellow.

## Status

**Release 1.0** is commit 3abc4cb. Its base and I/O ECO revision are **signed off**: one
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit rebuilt both to
GDS and ended with SIGNOFF PASS for each ([release-1](runs/release-1.rst)). It stays
buildable from that commit.

**Release 1.1** is in progress and is **not signed off**. It ships three configurations:

| Configuration | Database | RETRIES | Budgets of `sel_`, `dict_`, `val_` |
|---|---|---|---|
| `dgu` (`signoff/dgu.toml`) | the base, rebuilt with 714 spare cells | pending lanes not served | 550, 450, 400 ps |
| `dgu_eco` (`signoff/dgu_eco.toml`) | the I/O ECO on that base | as the base | 650, 450, 500 ps |
| `dgu_meco` (`signoff/dgu_meco.toml`) | a metal-only change on `dgu_eco` | cycles with a lane not served | 650, 450, 500 ps |

What has run for it, all on commits after 3abc4cb with the RTL of 192f26c:

- **Release run (release-2, from a clean clone of 18984b4)**: `make -j3 signoff
  SIGNOFF_FLAGS=--release` rebuilt the base to GDS in 2 h 30 min and the I/O ECO through
  its fifth route round, then stopped after 4 h 19 min because the base's sign-off ended
  **SIGNOFF FAIL** on two record items: a pending slew row with no miss left under it (the
  routed base now meets slew, worst 299.6 ps against 320 ps) and the recorded setup figure
  (+26.4 ps against +5.2 ps recorded). Every other check of the base passed, DRC, LVS,
  equivalence, rtl, gate simulation and mutants among them. The rows were removed
  (dc6f793) and the figure renewed by sign-off's `--record` (e594387). A `--release`
  sign-off of the same base database and the ECO revision's remaining stages were
  started after it. The base's `--release` run at e594387 ended **SIGNOFF PASS** (29
  passed); the ECO tail's results are not recorded ([release-2](runs/release-2.rst)).
  The metal-only revision was not built in this run.
- Development builds before it: the base with spare cells (place-4, cts-7, route-7,
  signoff-6), the I/O ECO on it (eco-7: SIGNOFF OPEN with only the then-open slew pins,
  `make check-arrival` within 2.24 ps at SS and 1.09 ps at FF), and the metal-only
  revision (meco-1; the cut at the registers of meco-2 passes sign-off's rtl and equiv on
  eco-7's database, and frozen fails only on M1, listed in `signoff/pending`,
  [meco-2](runs/meco-2.rst)).

The table gives signoff-6's figures, on a base built before the release run; release-2's
base differs as its record states (setup +26.4 ps, hold +10.5 ps, 59,089 placed cells,
7,389.7 um2, 466,143 um of wire, slew met).

| Target | Limit | Base (release 1.1 build) | Runs |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +5.2 ps setup at SS in functional mode; shift mode +417.0 ps | signoff-6 |
| hold, FF and SS, 8 ps uncertainty | slack >= 0 | +6.6 ps FF, +16.1 ps SS | signoff-6 |
| clock skew, flops and SRAM clock pins | 80 ps | 57.1 ps; 63.2 ps SS (`make check-clock`, late arrivals) | signoff-6 |
| port registers near the mean clock arrival | 50 ps | 34.0 ps | signoff-6 |
| conflict-free throughput | >= 1.0 value per lane per cycle | 1.000 | signoff-6 |
| conflict-free latency | <= 13 cycles | 12 | signoff-6 |
| lanes | 6 to 10 | 8 | |
| standard cells | about 50,000 (estimate) | 47,626 synthesized; 58,551 placed (7,334 um2), of which 714 spare cells | signoff-6, place-4 |
| outline | rectangle 3:2, long edges west and east, 50% start; die at most 26,607 um2 | core 131.00 x 195.48 um, die 133.16 x 199.80 um (26,606 um2); 50.0% at floorplan, 56.6% final | signoff-6 |
| scan | 16 chains, full scan, clock gating | 16 chains (15 on `clk`, 1 on `reg_clk`) shift through on the final netlist, spare flops included | `make check-scan`, signoff-6 |
| SLVT share | <= 35% of cells | 18.9% | `make check-vt` |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 464,830 um; no router marker, DRC and LVS pass | signoff-6 |
| static IR drop at 2 mW per SRAM | <= 2% per rail | 1.01% | signoff-6 |
| slew | Liberty's 320 ps | 324.8 ps, 7 pins over (signoff-6); met in release-2, worst 299.6 ps | signoff-6, release-2 |
| power at the workload, TT | | 62.7 mW | signoff-6 |
| hand-off views | model within tolerance of netlist and SPEF | `make check-views` passes (late and early models within 3 ps) | signoff-6's database |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (electrical listed) | signoff-6 |

The static IR drop is analysed at 4.88 mW per SRAM, which is the 2.88 mW of each SRAM's
Liberty view plus the 2 mW that the limits add on top, so it bounds the 2 mW of the target
from above. `cells = 100000` in the limits is a ceiling at twice the estimate, not a
planned size. The spare cells are counted apart from the synthesized cells, which stay the
design's size (*Biak-DGU specification*, Spare cells).

## Open items

- Release 1.1 is not released: no `make signoff` from a clean clone has yet ended with
  the three configurations signed off, and the run-time plan of five and a half hours
  (MR-1) is not met by release-2's stage times (base detailed route 126 min, five ECO
  route rounds 68 min with their checks) ([release-2](runs/release-2.rst)).
- The metal-only revision's frozen check fails on M1: each V1 via that a spare's wiring
  adds or removes carries an M1 enclosure, and the merged M1 mask changes by 52 small
  enclosure areas (`make check-meco-masks`). The item stands in `signoff/pending`
  ([meco-2](runs/meco-2.rst)). The evidence that the unpatched bench fails on RETRIES on
  the metal-only netlist (`make meco-unpatched`) has not run on a release build.
- The repairer's own threshold swap crashed on the routed base (signal 11 in the global
  router's callback); the repair stage swaps by `replace_cell` instead.
- The I/O ECO's DEF round trip drops the dont_touch flag of the spare cells in `dgu_eco`.
- One mutant survives, the entry mux of `dgu_sel_in` for a pop of one. Sign-off proves it
  equivalent: nothing is accepted while the queue holds three beats, and the entry that
  it writes is replaced before it is read.
- Coverage leaves the default arm of the counter select in `dgu_counters`, which no legal
  input reaches.
- `make model` runs the Murphi models at two lanes. At three lanes (`make
  model-three-lanes`, hours and up to 12 GB) the message model (180.6 million states) and
  the pipeline's arbitration and return configurations (10.1 and 1.8 million states) found
  no error; the pipeline's `DECODE_AT_SRAM` fault at three lanes did not report within an
  hour, so that fault is seen at two lanes only. `model/murphi/README.rst` says what
  the models leave out.
- Sign-off's DRC runs the deck on 56 of the die's 280 windows in each run (`--seed` draws
  others) and leaves unjudged the markers in rules that the kit's stock blocks break too
  (15 such rules, 71,702 markers, in signoff-6). Review runs with further seeds on the
  release 1.0 databases passed ([drc-seeds](runs/drc-seeds.rst)).
- The equivalence of RTL and netlist rests for one compare point (`cmp_lane_reg[11]`) on
  20,000 random cycles, not on a proof, and compares with `scan_en` at 0 only.
- The power and IR figures rest on the SRAM's typical-only Liberty view and the limits'
  2 mW per SRAM, and are estimates; power leaves glitches out.
- The early Liberty models are written by moving each clock-to-output table of the late
  model by the early minus the late arrival at its port, so their load dependence is the
  late analysis's ([views-hold](runs/views-hold.rst)).
- `make -j signoff` orders the view checks with `.WAIT`, which needs GNU make 4.4 or later
  (4.4.1 here); an older make must run it without `-j`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog of `dgu`, one module a file |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `model/murphi/` | the Murphi models of arbitration (`make model`) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, a stage a script |
| `signoff/` | sign-off configuration of each revision, the locked limits and the pending list |
| `eco/` | the patch of the metal-only revision, its design file and make rules |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own checks (scan shift, four-state), their cases and simulation models of kit cells |

## Tools

The project needs GNU make 4.4 or later, Python 3, Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
Rumur for `make model`, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, synthesis through placement with its setup checks, early sign-off, the floorplan check, and the patched bench on the patched RTL |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make model` | the Murphi models (outside CI); `make model-three-lanes` checks them at three lanes, in hours |
| `make -j3 signoff` | every stage to GDS for the three configurations, the hand-off views, the project's own checks and the whole sign-off run of each, each run started as soon as its database is written (`make signoff-base`, `signoff-eco`, `signoff-meco` for one alone); `make stage-times` lists the wall time and memory of each stage |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, late and early Liberty models and stand-alone SDC for each mode and corner, netlist, SPEF) in `build/views`, and the check of the Liberty models against the netlist and SPEF |
| `make eco`, `make eco-views`, `make check-eco-views` | the ECO revision on the routed base (`flow/eco.tcl`, then `flow/eco_route.tcl` and `flow/eco_check.tcl` for each round, `flow/eco_fill.tcl`, `flow/eco_final.tcl`) in `build/dgu-eco`, its hand-off views with the ECO scripts in `build/views-eco`, and their check |
| `make check-eco` | the clock arrival of every flop and SRAM clock pin against the base at SS and FF, the clock net capacitance against the base, and the skew, SLVT and scan checks on the ECO database |
| `make meco-src`, `make meco-synth`, `make meco-bench` | the patched copy of RTL, model and bench (`eco/retries_conflict_cycles.patch`) in `build/dgu-meco/src`, its synthesis, and bench, mutants and coverage of `signoff/dgu_meco.toml` on it |
| `make meco`, `make check-meco`, `make meco-views`, `make check-meco-views` | the metal-only revision on the ECO revision's final database (`flow/meco_patch.py` and `meco_patch.tcl` derive the patch and connect spare cells, `meco_route.tcl` and `meco_check.tcl` route the changed nets on V1 to M5, `meco_final.tcl`) in `build/dgu-meco`; its clock arrival, clock capacitance and change count against the base; its views with the patch and an apply note |
| `make compare-builds REFERENCE_DIGESTS=runs/release-1.md5` | compares this build's databases, DEF, netlists, SPEF, GDS and views with release 1.0, file by file (`REFERENCE_BUILD=` another build folder instead); `make build-digests` writes the digest list of a build, and `make compare-builds-bad` shows that the comparison rejects wrong files |

`build/` holds every result and is rebuilt from the committed files. A stage runs again
when the content of its inputs changes. Detailed routing runs on 12 threads
(`ROUTE_THREADS`), since its result depends on the count, and the ECO and metal-only routes
too. The routing stage of the base took 143.5 minutes and 27.1 GB in route-7. Release 1.0's
whole `make -j2 signoff` of two revisions took 5 hours 22 minutes on 15 cores
([release-1](runs/release-1.rst)).
