# Biak-DGU

Biak-DGU is the selection-compaction and dictionary-decode gather unit of one slice of a
columnar analytics accelerator. For each column chunk it takes a 16-row selection bitmap a
cycle and a stream of bit-packed dictionary codes (1 to 11 bits), keeps the selected rows,
looks each code up in a 2,048-entry dictionary of 64-bit values held in eight SRAM banks
and two mirrors, and returns the values in row order, eight to a 512-bit beat. It is
hardened flat in ASAP7 at 1.0 GHz with eight lanes and ten `fakeram_256x64` SRAMs.

![base layout with spare cells](runs/final.png)

Final database of the base of release 1.2 (run release-7, a clean build of commit 21d98a9;
the final commit's synthesis is byte-identical): SRAMs in green, channel keep-outs in blue,
cell area per square micron in grey with fillers and taps left out, pins in red, and the 42
spare cell groups in yellow. `runs/final_eco.png` shows the I/O ECO revision of dev-8.

## Status

**Release 1.0** is commit 3abc4cb. Its base and I/O ECO revision are **signed off**: one
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit rebuilt both to
GDS and ended with SIGNOFF PASS for each ([release-1](runs/release-1.rst)). It stays
buildable from that commit.

**Release 1.1** is commit 34bae49, on the RTL of 192f26c. One `make -k -j3 signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit (run release-6) rebuilt its
three configurations and ended with SIGNOFF PASS for each ([release-6](runs/release-6.rst)).
All three configurations of release 1.1 are **signed off**, and it stays buildable from that
commit.

**Release 1.2** mends four RTL defects that all three configurations of release 1.1 carry
([mend-1](runs/mend-1.rst), [mend-2](runs/mend-2.rst)): the value port kept a stalled beat's
data one cycle after a core reset cleared `val_valid`, a beat could leave 14 cycles after its
bitmap beat at six and seven lanes, WIDTH_ERROR was lost when the next descriptor was already
taken, and the queue rule that mended the second defect lowered throughput at six lanes to
0.945 values per lane per cycle on beats of 6 and 11 survivors in turn. Each defect has a test
in the bench, which now has 12 runs with the `throughput` run of alternating beat populations,
and `make bench-lanes` runs the bench at six and seven lanes. WIDTH_ERROR is a sticky bit that
the host clears by writing 1 (*Biak-DGU interface*, STATUS and Register map), and the latency
bound holds from the moment a chunk's descriptor reaches the core (*Biak-DGU interface*,
Latency). At eight lanes the RTL of release 1.2 synthesizes to a netlist byte-identical to that
of release-7, so the base layout of release-7 stands.

| Configuration | Databases | `signoff run --release` |
|---|---|---|
| `dgu` | release-7, a clean build of 21d98a9 (build inputs unchanged since) | **SIGNOFF PASS** at 6324de7, 29 checks ([dev-8](runs/dev-8.rst)) |
| `dgu_eco` | dev-8, the I/O ECO on that base with the layer bound and slew margin of 5bd7cc8 | **SIGNOFF PASS** at f43c5f3, 30 checks |
| `dgu_meco` | dev-8, the metal-only change on that ECO | **SIGNOFF PASS** at f43fdc6, 30 checks |

Each verdict comes from a clean clone of the commit named whose `build/` is the development
build, and the project's own checks of the three configurations (`make checks-base`,
`checks-eco`, `checks-meco`) passed on the same databases. **Release 1.2 is not yet signed
off as the requirements define it**, because no single `make -k -j3 signoff
SIGNOFF_FLAGS=--release` from a clean clone has rebuilt and passed all three. Such a run takes
more than five hours on this machine (release-7 stopped after 4 h 35 min inside the ECO route,
with every stage two to two and a half times its release-6 time), and it is the next work.
`.ci/run` with an empty HOME in a clean clone of f43fdc6 passed (7 passed, 0 failed, 25.9 min).

Release 1.2's figures (sign-off's, [dev-8](runs/dev-8.rst)): setup +19.7, +17.2 and +17.2 ps
at SS and hold +11.3, +11.5 and +11.6 ps at FF for the base, I/O ECO and metal-only revisions;
wire 461,395, 469,924 and 470,121 um; power 62.75, 62.82 and 62.82 mW; static IR drop 0.99%;
47,699 synthesized cells; core 130.896 x 195.48 um and die 133.056 x 199.80 um (26,585 um2),
0.108 um narrower than release 1.1's because the floorplan is sized from each synthesis
(*Biak-DGU integration*, Outline and layers). The I/O ECO changes 0.624% of the cells.
Release 1.2 sets aside no script or patch of release 1.1, since the I/O ECO and the
metal-only change are applied to the new base by the same scripts.

The table and figures below are of release 1.1.

| Configuration | Database | RETRIES | Budgets of `sel_`, `dict_`, `val_` | `signoff run --release` |
|---|---|---|---|---|
| `dgu` (`signoff/dgu.toml`) | the base, rebuilt with 714 spare cells and 552 via stubs on their free outputs | pending lanes not served | 550, 450, 400 ps | **SIGNOFF PASS** |
| `dgu_eco` (`signoff/dgu_eco.toml`) | the I/O ECO on that base | as the base | 650, 450, 500 ps | **SIGNOFF PASS** |
| `dgu_meco` (`signoff/dgu_meco.toml`) | a metal-only change on `dgu_eco` | arbitration cycles with a lane not served | 650, 450, 500 ps | **SIGNOFF PASS** |

The metal-only revision changes only M2 to M5 of the I/O ECO revision. The base gives each
free spare output a V1 via and a minimum M2 shape on a net of its own (`flow/stubs.tcl`),
and the change takes over the stubs of the seven gates and the tie-high cell that it uses,
so it adds no V1 via and sign-off's frozen layers V0, M1 and V5 to M9 pass
([meco-5](runs/meco-5.rst)). `make meco-unpatched` in the same build ran the unpatched
bench on the metal-only revision's netlists and failed on RETRIES alone, as it must.

Release-5 (commit 7772de9, 2 h 48 min) built the same base without stubs; its metal-only
revision failed sign-off on frozen M1 alone, on the eight new vias of the spare outputs
([release-5](runs/release-5.rst), [meco-4](runs/meco-4.rst)).
Earlier clean builds of release 1.1: release-2 (slower machine; stopped at the base's
sign-off on two record items), release-3 (2 h 30 min; the ECO revision left one moved port
net at 324.7 ps of slew, fixed by a repair margin in `flow/eco.tcl`) and release-4 (commit
621c8ce, 2 h 53 min; base and ECO SIGNOFF PASS, metal-only FAIL on 27 frozen M1 changes
on 26 nets, with the M1 mask changed by 52 enclosure areas) ([release-2](runs/release-2.rst),
[release-3](runs/release-3.rst), [release-4](runs/release-4.rst)).

Targets of the three revisions, from sign-off's figures in release-5 unless the run column
says otherwise (release-6 rebuilt the same databases with the via stubs added; its setup, hold
and power figures equal release-5's to the printed digit, its wire and verdict rows are
its own) (setup at SS in functional mode, hold at FF and SS):

| Target | Limit | Base `dgu` | I/O ECO `dgu_eco` | Metal-only `dgu_meco` | Runs |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +26.4 ps; shift mode +416.3 ps | +20.4 ps; shift +416.3 ps | +20.4 ps; shift +416.0 ps | release-5 |
| hold, FF and SS, 8 ps uncertainty | slack >= 0 | +10.5 ps FF, +15.6 ps SS | +10.5 ps FF, +15.8 ps SS | +10.6 ps FF, +16.1 ps SS | release-5 |
| clock skew, flops and SRAM clock pins | 80 ps | 65.7 ps | 64.8 ps | 64.8 ps | release-5 |
| port registers near the mean clock arrival | 50 ps | 40.2 ps | 39.5 ps | 39.5 ps | release-5 |
| clock arrival against the base (MR-3) | 5 ps at SS and FF | | 1.53 ps SS, 0.84 ps FF | 1.53 ps SS, 0.84 ps FF | release-5, `make check-eco`, `make check-meco` |
| cells changed against the base | 4% | | 0.565% (sign-off's figure) | 352 cells, 0.60% of the placed cells, with the I/O ECO's (own count); 0% against `dgu_eco` (sign-off's figure) | release-6 |
| conflict-free throughput | >= 1.0 value per lane per cycle | 1.000 | 1.000 | 1.000 | release-5 |
| conflict-free latency | <= 13 cycles | 12 | 12 | 12 | release-5 |
| lanes | 6 to 10 | 8 | 8 | 8 | |
| standard cells | about 50,000 (estimate) | 47,626 synthesized; 59,089 placed (7,389.7 um2), 714 of them spare | 59,113 placed (7,392.5 um2) | 47,598 synthesized (patched RTL); cells as `dgu_eco` | release-5 |
| outline | rectangle 3:2, long edges west and east, 50% start; die at most 26,607 um2 | core 131.00 x 195.48 um, die 133.16 x 199.80 um (26,606 um2); 50.0% at floorplan, 56.8% final | as the base | as the base | release-5 |
| scan | 16 chains, full scan, clock gating | 16 chains (15 on `clk`, 1 on `reg_clk`) shift through the final netlist, spare flops included | 16 chains shift | 16 chains shift | release-5, `make check-scan` |
| SLVT share | <= 35% of cells | 19.1% | 19.1% | 19.1% | release-5, `make check-vt` |
| routing layers | signals M1 to M7, M8 and M9 for power | M2 to M7, 466,150 um; DRC and LVS pass | 474,720 um; DRC and LVS pass | 474,920 um (M2 to M5 changed; V0, M1, V1 and above M5 unchanged); DRC and LVS pass | release-6 |
| static IR drop at 2 mW per SRAM | <= 2% per rail | 1.01% | 1.01% | 1.01% | release-5 |
| slew | Liberty's 320 ps | met | met | met | release-5 |
| power at the workload, TT | | 62.7 mW | 62.8 mW | 62.8 mW | release-5 |
| hand-off views | model within tolerance of netlist and SPEF | `make check-views` passes | `make check-eco-views` passes | `make check-meco-views` passes | release-5 |
| sign-off with `--release` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release-6 |

The ECO revisions are timed on their own budgets. The static IR drop is analysed at 4.88 mW
per SRAM, which is the 2.88 mW of each SRAM's Liberty view plus the 2 mW that the limits add
on top, so it bounds the 2 mW of the target from above. `cells = 100000` in the limits is a
ceiling at twice the estimate, not a planned size. The spare cells are counted apart from
the synthesized cells, which stay the design's size (*Biak-DGU specification*, Spare
cells).

## Open items

- Release 1.2 has no clean-clone release run (Status above). At synthesis the reset and
  crossing endpoints under the SDC's exceptions are the same 118 pins in release 1.1 and 1.2
  (an own scratch STA script on both synthesized netlists, not kept), so the two further
  excepted endpoints that sign-off counts since release-7 come from the layout; they have
  not been traced further.
- The queue rule that holds LANES = 6 and 7 to 13 cycles and one value per lane per cycle
  rests on its derivation and on simulation (scratch harnesses and the bench at six and seven
  lanes), not on a proof. `make bench-lanes` compiles without optimization and with the
  project's models of the SRAM and clock gate, not sign-off's. Below eight lanes the
  throughput run allows one cycle a chunk, which hides a smaller loss, and the six-lane
  timing of the rule rests on an unplaced trial synthesis ([mend-2](runs/mend-2.rst)). At
  eight lanes a chunk of 6 and 11 survivors a beat runs at 0.992 values per lane per cycle;
  its 6-survivor beats are below LANES, outside the throughput rule, and it is not judged.
- The bench bounds the delay from a width error to WIDTH_ERROR in STATUS only loosely (within
  three reads after the chunks end, against the four `reg_clk` cycles of the interface), and
  a write of 1 meeting a new setting in the same cycle is not exercised. A width error found
  less than 32 `clk` cycles before a core reset can be lost with the chunk.
- With the register port at 100 MHz, a START written when PENDING reads 0 misses a running
  chunk of 256 to 384 rows, so the bench's dense chain also holds back each chunk's last
  four beats to keep every START pending.
- A MIRROR_MAP write taken one or two `reg_clk` edges after `rst_n` rises reaches the core
  about 33 `clk` cycles after MAP_LOST falls with the earlier map (a scratch simulation; the
  interface states it, and it is not mended).
- 34 of the 588 free spare outputs of release 1.2's base carry no via stub (release 1.1: 36):
  26 found no clear place inside the pin, and 8 stood in a marker of the router's check and were taken out again (the stage
  does not see the router's minimum-area extensions of neighbouring vias). A change that
  used one of those gates would add a V1 via and fail frozen M1; the patch takes such a gate
  only where no gate with a stub is within reach. The stage's error for an unread marker
  has not been seen to fail on a bad report ([meco-5](runs/meco-5.rst)).
- The metal-only nets route in two rounds, not the one of the run-time plan (MR-1): the
  router keeps no corner spacing to the wiring that it holds, and the first round's check
  finds two M3 corner-spacing markers beside held nets; the second round routes all changed
  nets again with those places blocked and leaves none ([meco-4](runs/meco-4.rst),
  release-6). Three ways were tried and dropped: keeping the changed cells' other nets as
  regular nets with FIXED wiring (the router ignored them), routing only the marked nets
  in round 2 (out of memory at 49 GB), and obstructing the 20 nm past each held shape's
  ends on the tracks beside it in the changed nets' guides (104,630 obstructions; a scratch
  round grew past 24 GB, against 7 GB without them, and was killed). The whole build still
  takes 2 h 24 min, within the plan's 5 h 30 min.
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
  (15 such rules; 71,431 markers in the base, 72,089 and 72,088 in the ECO and metal-only
  revisions, in release-4). Review runs with further seeds on the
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
| `make ci` | the test command: bench, mutants and coverage, the bench at six and seven lanes, synthesis through placement with its setup checks, early sign-off, the floorplan check, and the patched bench on the patched RTL |
| `make bench-lanes` | the bench's runs on copies of `rtl/`, `model/` and `tb/` with LANES set to 6 and to 7, since sign-off runs the bench at the design's eight lanes only |
| `make synth`, `make place` | synthesis, and the flow through detailed placement |
| `make model` | the Murphi models (outside CI); `make model-three-lanes` checks them at three lanes, in hours |
| `make -k -j3 signoff` | every stage to GDS for the three configurations, the hand-off views, the project's own checks and the whole sign-off run of each, each run started as soon as its database is written (`make signoff-base`, `signoff-eco`, `signoff-meco` for one alone); `-k` lets the other configurations finish when one sign-off fails; `make stage-times` lists the wall time and memory of each stage |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, late and early Liberty models and stand-alone SDC for each mode and corner, netlist, SPEF) in `build/views`, and the check of the Liberty models against the netlist and SPEF |
| `make eco`, `make eco-views`, `make check-eco-views` | the ECO revision on the routed base (`flow/eco.tcl`, then `flow/eco_route.tcl` and `flow/eco_check.tcl` for each round, `flow/eco_fill.tcl`, `flow/eco_final.tcl`) in `build/dgu-eco`, its hand-off views with the ECO scripts in `build/views-eco`, and their check |
| `make check-eco` | the clock arrival of every flop and SRAM clock pin against the base at SS and FF, the clock net capacitance against the base, and the skew, SLVT and scan checks on the ECO database |
| `make meco-src`, `make meco-synth`, `make meco-bench` | the patched copy of RTL, model and bench (`eco/retries_conflict_cycles.patch`) in `build/dgu-meco/src`, its synthesis, and bench, mutants and coverage of `signoff/dgu_meco.toml` on it |
| `make meco`, `make check-meco`, `make meco-views`, `make check-meco-views` | the metal-only revision on the ECO revision's final database (`flow/meco_patch.py` and `meco_patch.tcl` derive the patch and connect spare cells, `meco_route.tcl` and `meco_check.tcl` route the changed nets on V1 to M5, `meco_final.tcl`) in `build/dgu-meco`; its clock arrival, clock capacitance and change count against the base; its views with the patch and an apply note |
| `make meco-unpatched` | sign-off's gate simulation of the unpatched bench and model (`tb/`, `model/`) on the metal-only revision's synthesized and final netlists; passes only when a final-netlist log holds a RETRIES miss and every failed item is one (with `MECO_UNPATCHED_CONFIG=signoff/dgu_eco.toml` it must fail); part of `make signoff` |
| `make compare-builds REFERENCE_DIGESTS=runs/release-1.md5` | compares this build's databases, DEF, netlists, SPEF, GDS and views with release 1.0, file by file (`REFERENCE_BUILD=` another build folder instead); `make build-digests` writes the digest list of a build, and `make compare-builds-bad` shows that the comparison rejects wrong files |

`build/` holds every result and is rebuilt from the committed files. A stage runs again
when the content of its inputs changes. Detailed routing runs on 12 threads
(`ROUTE_THREADS`), since its result depends on the count, and the ECO and metal-only routes
too. The routing stage of the base took 48.0 minutes and 27.3 GB in release-6 and 119.7 minutes in release-7 on a slower machine of the same kind, and the whole
`make -k -j3 signoff` of release 1.1's three revisions 2 hours 24 minutes on 15 cores
([release-6](runs/release-6.rst)). Release 1.0's whole `make -j2 signoff` of two revisions
took 5 hours 22 minutes on 15 cores ([release-1](runs/release-1.rst)).
