# Biak-DGU

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of a
columnar analytics accelerator. For each column chunk it takes a 16-row selection bitmap a
cycle and a stream of bit-packed dictionary codes (1 to 11 bits), keeps the selected rows,
looks each code up in a 2,048-entry dictionary of 64-bit values held in eight SRAM banks
and two mirrors, and returns the values in row order, eight to a 512-bit beat. It is
hardened flat in ASAP7 at 1.0 GHz with eight lanes and ten `fakeram_256x64` SRAMs.

| Base | ECO revision |
|---|---|
| ![base layout](runs/final.png) | ![ECO layout](runs/final_eco.png) |

Final databases of run route-6 (base) and eco-6 (ECO revision), both on the RTL of commit
192f26c: SRAMs in green, channel keep-outs in blue, cell area per square micron in grey
with fillers and taps left out, pins in red. The ECO revision moves the 77 `dict_` pins
from the west half of the north edge to the west half of the south edge, at the same x,
layer and size, and mirrors their 327 port buffers into the south channel.

## Status

**Release 1.0** is commit 3abc4cb. Both revisions are **signed off**: one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit rebuilt both revisions to GDS,
their hand-off views and the project's own checks, and ended with SIGNOFF PASS for
`signoff/dgu.toml --release` (base) and `signoff/dgu_eco.toml --release` (ECO revision,
with its own port budgets, the [frozen] table and the 4% change goal), in 5.4 hours
([release-1](runs/release-1.rst)). CI passed on the same commit. `signoff/pending` is
empty, and `runs/signoff.csv` holds the figures of both revisions, against which the record
check of both release runs passed on every item. Later commits add only records, documents and checks
of the project's own; none changes the RTL, the constraints or the flow. The RTL is frozen
at commit 192f26c.

The figures below come from the sign-off runs signoff-4 (base) and signoff-eco-3 (ECO
revision) and from the project's own checks on the same databases; the release run gave
the same figures on its rebuilt databases ([release-1](runs/release-1.rst)).

| Target | Limit | Base | ECO revision | Runs |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +10.1 ps setup at SS in functional mode; shift mode +416.6 ps | +6.5 ps; shift mode +416.6 ps | signoff-4, signoff-eco-3 |
| hold, FF and SS, 8 ps uncertainty | slack >= 0 | +11.0 ps FF, +19.3 ps SS | +11.3 ps FF, +18.3 ps SS | signoff-4, signoff-eco-3 |
| port budgets of the ECO | `sel_` 650 ps, `val_` 500 ps, `dict_` 450 ps outside the block | base budgets (550, 400, 450); reserve for the ECO `sel_` +140.2 ps, `val_ready` +158.5, `dict_` inputs +192.9 | every port timed at these budgets, worst output setup +119.2 ps (`sel_ready`) | `flow/report_paths.tcl` on signoff-4's database, signoff-eco-3 |
| clock skew, flops and SRAM clock pins | 80 ps | 55.5 ps; 68.5 ps SS and 43.9 ps FF (`make check-clock`, late arrivals) | 55.3 ps; 68.5 ps SS and 44.3 ps FF | signoff-4, signoff-eco-3, `make check-eco` |
| clock arrival of the ECO against the base | every flop and SRAM clock pin within 5 ps | | largest change 1.21 ps SS, 0.60 ps FF | `make check-arrival`, eco-6 |
| port registers near the mean clock arrival | 50 ps | 30.8 ps | 30.5 ps | signoff-4, signoff-eco-3 |
| cells changed by the ECO | <= 4% of placed cells | | 0.59% (15 added, 327 moved) | signoff-eco-3 |
| conflict-free throughput | >= 1.0 value per lane per cycle | 1.000 | 1.000 | signoff-4, signoff-eco-3 |
| conflict-free latency | <= 13 cycles | 12 | 12 | signoff-4, signoff-eco-3 |
| lanes | 6 to 10 | 8 | 8 | |
| standard cells | about 50,000 (estimate) | 47,626 synthesized, 57,826 placed (7,248 um2) | 57,841 placed (7,250 um2) | signoff-4, signoff-eco-3 |
| outline | rectangle 3:2, long edges west and east, 50% start; die at most 26,607 um2 | core 131.00 x 195.48 um (1.492), die 133.16 x 199.80 um (26,606 um2); 50.0% at floorplan, 56.2% final | the same | signoff-5, signoff-eco-3 |
| scan | 16 chains, full scan, clock gating | 16 chains (15 on `clk`, 1 on `reg_clk`) shift through on the final netlist; 44 clock gates | 16 chains shift through | `make check-scan`, `make check-eco` |
| SLVT share | <= 35% of cells | 18.5% | 18.5% | `make check-vt`, `make check-eco` |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 460,169 um; no router marker, DRC and LVS pass | signals on M2 to M7, 468,739 um; DRC and LVS pass | signoff-4, signoff-eco-3 |
| static IR drop at 2 mW per SRAM | <= 2% per rail | VDD 1.11%, VSS 1.01% | VDD 1.12%, VSS 1.01% | signoff-4, signoff-eco-3 |
| power at the workload, TT | | 62.3 mW | 62.3 mW | signoff-4, signoff-eco-3 |
| hand-off views | model within tolerance of netlist and SPEF | `make check-views` passes | `make check-eco-views` passes | views of signoff-4's and eco-6's databases, release-1 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | signoff-5, signoff-eco-3, release-1 (`--release`, rebuilt from a clean clone) |

The static IR drop is analysed at 4.88 mW per SRAM, which is the 2.88 mW of each SRAM's
Liberty view plus the 2 mW that the limits add on top, so it bounds the 2 mW of the target
from above. `cells = 100000` in the limits is a ceiling at twice the estimate, not a
planned size.

## Open items

- The hold repair after the clock tree stops at -23.3 ps on mirror 1's address pins
  (RSZ-0064). The cause is the repairer's count of inserted buffers, which falls back to
  zero whenever it undoes a buffer on the `scan_en` input buffer, whose shift path is the
  worst setup path while `scan_en` is left free ([cts-hold](runs/cts-hold.rst)). A second
  repair call fixed it on a copy. The repair after global routing closes these paths in the
  signed-off database, and the fix waits for the next rebuild of the base.
- One routed net, the 61 loads of `place5453`, reaches 318.3 ps of slew against the
  320 ps limit (1.7 ps of margin). Its driver is already the SLVT twin, and a larger buffer
  needs a new placement and route ([signoff-3](runs/signoff-3.rst)).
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
- Sign-off's DRC samples the die: each run reads 56 of its 280 squares of about 10 µm (its
  own draw; `--seed` draws others), and leaves unjudged the rules that the kit's stock blocks
  break too (16 such rules seen). Review runs of the drc check with seven further seeds on
  the release databases passed, so that 175 (base) and 180 (ECO) of the 280 squares have
  passed the deck; of the rest, 68 and 67 lie at least half under the SRAMs, and 37 and 33
  in the logic or on the die's edge have never been judged ([drc-seeds](runs/drc-seeds.rst)).
  The ECO's own marker check (`flow/eco_check.tcl`) leaves five markers on one ECO net alone
  (a 75 nm M4 jog of `net9012`), by its rule; ECO seed 7 drew that square and passed, with
  no marker of any rule on the jog.
- The equivalence of RTL and netlist rests for one of 20,852 compare points
  (`cmp_lane_reg[11]`) on 20,000 random cycles, not on a proof, and compares with
  `scan_en` at 0 only (sign-off's notes in [release-1](runs/release-1.rst)).
- The power and IR figures rest on the SRAM's typical-only Liberty view and the limits'
  2 mW per SRAM, and are estimates; power leaves glitches out.
- The release run's databases could not be compared byte for byte with those of signoff-4
  and eco-6, whose build folders were not on the machine; the record check and every own
  check gave the same figures. Its digests are committed (`runs/release-1.md5`) for later
  rebuilds.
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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
| `make ci` | the test command: bench, mutants and coverage, synthesis through placement with its setup checks, early sign-off and the floorplan check |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make model` | the Murphi models (outside CI); `make model-three-lanes` checks them at three lanes, in hours |
| `make signoff` | every stage to GDS for both revisions, the hand-off views, the project's own checks and the whole sign-off run of each revision (`make signoff-base` for the base alone) |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, late and early Liberty models and stand-alone SDC for each mode and corner, netlist, SPEF) in `build/views`, and the check of the Liberty models against the netlist and SPEF |
| `make eco`, `make eco-views`, `make check-eco-views` | the ECO revision on the routed base (`flow/eco.tcl`, then `flow/eco_route.tcl` and `flow/eco_check.tcl` for each round, `flow/eco_fill.tcl`, `flow/eco_final.tcl`) in `build/dgu-eco`, its hand-off views with the ECO scripts in `build/views-eco`, and their check |
| `make check-eco` | the clock arrival of every flop and SRAM clock pin against the base at SS and FF, the clock net capacitance against the base, and the skew, SLVT and scan checks on the ECO database |
| `make compare-builds REFERENCE_DIGESTS=runs/release-1.md5` | compares this build's databases, DEF, netlists, SPEF, GDS and views with release 1.0, file by file (`REFERENCE_BUILD=` another build folder instead); `make build-digests` writes the digest list of a build, and `make compare-builds-bad` shows that the comparison rejects wrong files |

`build/` holds every result and is rebuilt from the committed files. A stage runs again
when the content of its inputs changes. Detailed routing runs on 12 threads
(`ROUTE_THREADS`), since its result depends on the count. The routing stage took
166.5 minutes and 27.0 GB in release-1, and the whole `make -j2 signoff` 5 hours 22 minutes
on 15 cores, with 26.8 GB of the machine's 47 GB in use at most. A clean clone rebuilt the base to GDS with databases
equal to those of signoff-4, the SPEF equal but for its date and the GDS equal as a layout
([rebuild-1](runs/rebuild-1.rst)).
