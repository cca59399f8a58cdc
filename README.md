# Timaru-FSS frame-store splicer

The splicer is the transform-coded frame store of a KVM and AV-over-IP matrix
switch. It takes four genlocked 4K60 video inputs, codes every 64x8-pixel
slice into a fixed 4,096-bit slot, keeps the last two slice rows of each input
in a band store of 40 SRAM macros, and rebuilds four outputs from those slots
through up to four windows each, so inputs are switched and combined at slice
boundaries without re-encoding. It is built in ASAP7 at 1.4 GHz as one top
(`splicer`), one encoder partition and four placements of one decoder
partition, with 49 SRAM macros in all.

![Top level after routing](doc/images/splicer_final.png)

The top after routing (run P45.1): the encoder on the west edge behind the
video ports' channel, four bank rows of the band store in the middle, the
four decoders stacked on the east edge.

## After release 1.0

Runs P37 and P38 reworked the top's clock branches, power grid and shift
hold, and derived the partition budgets of the specification, section 10.1,
again. Eight RTL changes followed, each with a failing bench run as its
reason (see RTL freeze below), and runs P39 to P45 (`runs/P39_P41_mends.rst`,
`runs/P42_row_rule_and_partition_clocks.rst`,
`runs/P43_frame_height_mend.rst`,
`runs/P44_lower_frame_mend_and_channel_tree.rst`,
`runs/P45_clock_cell_legalization.rst`) laid out every level again. The top's die is back on the outline of the RTL freeze, and its
shift stage follows the functional repair. The encoder has a clock branch
of its own beside the decoders', two delay cells shorter, whose branch is
balanced again on global routes, and no clock tree is built late for hold.
The top's clock tree is built with the channels between macros and 3 um
past their ends blocked, so that no clock buffer stands on the thinly fed
rails there. The tree's cells are then legalized beside their spots, with
only the other cells that stand in the blocked areas held, and are held
from there on. The top pads the paths from its
ports into a partition to the partition's input budgets. The decoder's
final stage swaps cells of paths short of setup to a faster threshold
(`flow/eco.tcl`), a scripted step of the flow on the routed database. The
register port's delays count from clk's mean arrival, where the register
master is clocked (integration notes, sections 2.3 and 4).

The flow builds the top of P45.1 (commit f834251), the decoder of P44.1
and the encoder of P41.4 (the same DEF). Each level of these layouts has
passed its whole sign-off, run from commit f8924f6 in one build folder,
the partitions' runs first and the top's alone after them
(`runs/S19_S21_signoff.rst`):

- encoder: SIGNOFF PASS (run S19, 41 minutes on 4 cores): setup +1.8 ps at SS, hold +1.1 ps at FF, drop 0.86% on VDD and 0.76% on VSS;
- decoder: SIGNOFF PASS (run S20, 38 minutes on 4 cores): setup +2.2 ps at SS, hold +1.6 ps at FF, drop 0.49% on VDD and 0.59% on VSS;
- top (P45.1): SIGNOFF PASS (run S21, 185 minutes on 8 cores): setup +18.1 ps at SS, hold +12.1 ps at FF, drop 1.76% on VDD and 1.89% on VSS against the top's 2% share (2.62% and 2.64% for the block with the encoder's drop, against 3%), and the slowest clock pin at 46.3 ps at the typical corner in both modes against 60 ps.

Flat timing of these layouts passes in both modes at both corners (FLAT
PASS: setup +10.0 ps at slow and hold +9.2 ps at fast in the functional
mode, +52.2 ps and +9.2 ps in the shift mode), and the port budget check
finds all 157 port groups and placements inside their budgets, the
tightest decoder 1's vout_ready minimum (-43.2 ps against -45 ps). Both
ran after S21 on its build folder, as `make signoff` runs them.

The router's final stage reads the encoder at -0.24 ps of setup and -0.60
ps of hold on two write data outputs, which sign-off reads as met. These
items are listed in `signoff/pending` with their causes.

No release has been made from these layouts. A release needs one run of
`make signoff` from a clean checkout, the release bars of every level
(`signoff run --release`) and `make views`. On these layouts the parts of
`make signoff` were run one by one (runs S19 to S21, flat timing, the port
budgets, the targets and the layout checks); its scan shift, reset,
equivalence and coverage steps were run only by CI, and the command as one
run, the release bars and `make views` not at all. No ECO script or patch
stands outside the flow. Every layout comes from the flow.

## Release 1.0

Release 1.0 is built from commit 3e26298 by one run of `make signoff` from a
clean checkout with `build/` empty, followed by `make views` (run R1,
`runs/R1_release_1_0.rst`). Its hand-off views, listed in the Integration
Notes section 9, come from that run's final layouts.

The design is **not signed off**. The encoder and the decoder pass their
whole sign-off runs and the release bars (SIGNOFF PASS). The top ends in
SIGNOFF FAIL, and flat timing is open. The release therefore goes out from
the best routed database, which is the layout of run P36.7, rebuilt byte for
byte by R1. The items that stay open, each with its figure and cause, are
listed in `signoff/pending`:

- the top's setup at the video inputs into the encoder (-7.2 ps at SS);
- the top's static drop on VDD (2.15% against its 2% share, 2.70% of 3% for the block);
- the slew of the `test_mode` net into the decoders, and the `voutN_ready` ports without a port buffer;
- flat setup (-12.5 ps in the encoder's DCT row) and the clk insertion delay (650.5 ps against 646 ps).

The figures of the report (`doc/report.rst`) and the integration notes are
those of run R1.

## Targets and results

Figures rest on the SRAM macros' typical-only timing views and stated
powers, so timing, drop and power figures are estimates.

| Target | Specification | Measured (sign-off runs S19 to S21 on P45.1, P44.1 and P41.4) |
|---|---|---|
| Core clock | 714 ps at SS, 0.63 V, 100 C, 5% OCV | met at sign-off by the encoder (+1.8 ps, S19), the decoder (+2.2 ps, S20) and the top (+18.1 ps, S21) |
| Hold | no negative slack at FF | met at sign-off by the encoder (+1.1 ps, S19), the decoder (+1.6 ps, S20) and the top (+12.1 ps, S21) |
| Flat timing | clean at both corners | met on P45.1: setup +10.0 ps at slow, hold +9.2 ps at fast (functional), shift mode setup +52.2 ps at slow and hold +9.2 ps at fast |
| Size | about 330,000 cells, 49 macros | 389,848 cells at synthesis (81,664 encoder, 65,330 per decoder, 46,864 top), 49 macros |
| Encoder rate | 192 cycles per slice | 192 cycles between slice starts with four inputs always valid (top bench workload: 144 slices in 27,648 cycles) |
| Decoder rate | 1 sample per lane per cycle | 4 lanes, 384 cycles between the slice starts of a row (1.00, top bench workload), also with fully dense substreams; 5 to 7 lanes: 384 cycles per slice, 0.80 to 0.57, missed |
| Read latency | at most 10 cycles, every decoder-bank pair | 8 for all 16 pairs |
| Insertion delay | 646 ps on clk, 765 ps on clk_axi | clk 431.7 to 501.4 ps, clk_axi 470.9 to 482.9 ps (slow corner, flat timing of P45.1) |
| Skew | 120 ps within each clock | clk 69.7 ps, clk_axi 12.0 ps at the slow corner (flat timing of P45.1); the sign-off's slowest clock pin 46.3 ps at the typical corner against 60 ps (S21) |
| Die area | at most 35,630 um2 encoder, 18,003 um2 decoder, 408,749 um2 top (the outlines of the RTL freeze) | 35,629, 18,002 and 408,748 um2 |
| Starting utilization | 64% decoder, 62% encoder | 62% encoder; the decoder is set to 64%, and its cells take 69.6% of the held outline's core (P44.1) |
| Channels between partitions | at most 12 um | 5.5 um between decoders |
| SLVT share | at most 35% | 9.2% encoder, 17.5% decoder, 8.4% top, 13.8% over the chip (logic cells, `make targets` on P45.1) |
| Static IR drop | 3% per rail (2% top, 1% partition) | encoder 0.86% VDD, 0.76% VSS (S19), decoder 0.49% VDD, 0.59% VSS (S20), top 1.76% VDD, 1.89% VSS (S21); the block 2.62% VDD, 2.64% VSS with the encoder's drop |
| Partition budgets | every placement inside the budgets of section 10.1 | all 157 port groups and placements inside on P45.1, the tightest decoder 1's vout_ready minimum (-43.2 ps against -45 ps) |
| Power | none stated | encoder 85.4 mW (S19), decoder 43.6 mW per placement (S20), top 573.0 mW (S21) |
| Coverage | 90% of lines and branches per level | sign-off, own bench: encoder 99.2% / 99.2% (S19), decoder 99.2% / 98.2% (S20), top 99.4% / 98.1% (S21) |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for the encoder (S19), the decoder (S20) and the top (S21), from one build folder; not by one run of `make signoff` from a clean checkout, and the release bars not run |

The decoder is built with four lanes (`DEC_LANES = 4`), the value in the
accepted range of 4 to 8 whose decoder comes nearest the planned 60,000 cells
(65,330 cells, against 73,942 at eight lanes from `make decoder-lanes8`, whose
bench runs, those of the second bench among them, also all pass at 192 cycles
per slice, as they do at five lanes, `make decoder-lanes5`, at 384).

## RTL freeze

The RTL was frozen at commit 2bb266c, which forms the clk_axi divider's
phase clear from two clocked stages, for the top's sign-off crossings check.
Eight changes followed, each with a failing bench run as its reason
(specification, section 13, and design review rows T4 to T11): the decoder
keeps its pace with fully dense substreams (2acd03a), ends the retry of a
slot that its input no longer writes (07b4be2), clears its last tags for
a low enable only between frames (6574c3e), waits for no input in a row
past the height of that input's frame (7f0c222) and keeps each input's
own frame height and its last tags in step across a change of height
(dc6bd3e) and across rows that an input's frame lacks (de11bdf), and the encoder
keeps the port for every slice that a sof beat opens (4b4adb1) and passes
the port on at the last ready of a slice, 192 cycles a slice (530004c).
The outlines sized from it (encoder 188.784 x 188.730 um, decoder 159.894 x
112.590 um, top 806.400 x 506.880 um) are held as targets from here on; the
specification gives them in its section 13. With the decoder's changes its
cells take 69.6% of the held outline's core once placed, against the
64% starting utilization that it was sized for. A later RTL change needs a
reason from a report, a review or a failing test.

## Documents

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan and of later changes is
`doc/design_review.rst`, the notes for chip integration are
`doc/integration.rst` with the pin order tables in `doc/pin_order.rst`, and
the short report of the release figures is `doc/report.rst`. Floorplan and placement notes are in
`doc/floorplan.rst`, clock trees, routing and the final views in
`doc/layout.rst`, and the project's own checks in `doc/timing.rst` (flat
timing), `doc/gate_simulation.rst` (scan shift and four-state reset),
`doc/equivalence.rst`, `doc/coverage.rst` and `doc/targets.rst`. `runs/`
holds the run table, a record of each run that decided something and the
sign-off figures (`runs/signoff.csv`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top, the encoder, the decoder, shared wrappers, and behavioural models of the three SRAM macros |
| `tb/` | self-checking benches of the top and of each partition |
| `model/` | Python reference model (`model/ref`) and Murphi models of the store protocol and the crossbar (`model/murphi`) |
| `tests/cases/` | test vectors generated by the reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and final stages, flat timing, pictures |
| `signoff/` | sign-off configuration by level, the specification's locked limits and the open items |
| `scripts/` | the project's own checks and helpers |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, ImageMagick for the pictures, Python 3
with NumPy, and Rumur for `make model`. The ASAP7 kit and the OpenROAD flow
scripts are taken from `$FLOW_HOME` (default `/opt/orfs/flow`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the locked limits, the configurations, the design lists and the
model's vectors, runs the bench of each partition under sign-off (and the
mutation check once every run of a level passes), synthesizes every level,
takes every level at full size to a routed GDS, and holds the layouts to the
router's checks and slack, the sign-off's early checks, the floorplan, scan
and SLVT targets, the scan shift and reset simulations, every level's
equivalence, coverage and flat timing, before the top's bench and mutants. A
step that fails counts as open only while `signoff/pending` lists it with its
reason. The release is built by `make signoff` and then `make views`. Other
targets:

| Target | Result |
|---|---|
| `make synth` | netlists of the three levels in `build/LEVEL/synth.v` |
| `make place-all` | floorplan, scan, power grid and placement of every level |
| `make final-all` | clock trees, routing, final repair, fillers, netlist, parasitics and GDS of every level |
| `make signoff` | every level from the sources to GDS, the whole sign-off of each level one after the other, and the project's own checks |
| `make layout-check-LEVEL` | slack, route faults and GDS of a level's final stage |
| `make clock-slew-LEVEL` | worst clock-pin slews of a level's final stage at the typical corner, on the router's extraction, in `build/LEVEL/reports/clock_slew_typical.rpt` (a look ahead of the sign-off's clock check, which judges it) |
| `make flat-timing`, `make clock-tree` | flat timing of the top with its five partition instances, insertion and skew |
| `make scan-shift-LEVEL`, `make reset-x-LEVEL` | scan shift through every chain, four-state reset simulation |
| `make equiv-LEVEL` | equivalence of a level's final netlist to its RTL |
| `make coverage` | line and branch coverage of every level's bench |
| `make targets` | SLVT and IR-drop shares, floorplan targets on the final layouts |
| `make congestion-LEVEL` | track usage map of a routed level in `doc/images/` |
| `make picture-LEVEL` | the layout picture of the final stage in `doc/images/` |
| `make vectors` | the test vectors, regenerated by the reference model |
| `make model` | the Murphi models (outside CI, about four minutes) |
| `make decoder-lanes8` | decoder bench and synthesis at eight lanes (outside CI) |
| `make decoder-lanes5` | decoder bench at five lanes (outside CI) |
| `make signoff-LEVEL` | the whole sign-off run of one level |
| `make views` | the hand-off views in `build/handoff` from the final layouts, with their checks and manifest |
| `make views-bad`, `make pin-order-bad` | the view checks and the pin order generator failing on their bad inputs (in CI) |
| `make pin-order PIN_ORDER_RUN=NAME` | `doc/pin_order.rst` from the final DEFs of the named run |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
