# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the claim logic, three bank tiers
with their arbiters and selects, the read lines and the banks.

![Routed top level of release 1.6 (spare base), the layout of run records 021 and 022](doc/images/lbp_top_route_small.png)

**Status: release 1.6, not signed off on the outline goals.** Release 1.6
clamps every filtered pixel to 1 to 4094, since the tone-mapping block
reserves codes 0 and 4095 as line markers. It is made as a metal-only ECO
on new bases of both levels with spare cells (`doc/spare_plan.rst`), which
have release 1.5's function (halves rounded to even). One `make signoff`
from a clean checkout of commit `3c22849` with an empty `build/` (run
record 022, 1 h 47 min 33 s wall time) rebuilt release 1.4's bases, whose
routed DEFs equal release 1.4's, and release 1.5's ECO, built both spare
bases and the ECO, and gave SIGNOFF PASS for the partition's spare base and
its metal-only ECO, and SIGNOFF OPEN for the top's spare base and its ECO
configuration, whose one open item is the die area of 5,864,329 um2 against
the goal of 5,500,000 um2, unchanged since release 1.4. The project's own
scripts passed in the same run, with the top's utilization listed. Under the
release bars the ECO partition gives SIGNOFF PASS and the ECO top SIGNOFF
FAIL on that goal alone. Release notes are in `doc/release_notes.rst`.

## Targets and results

The figures come from run record 022 (the sign-off command on the release
1.6 configurations and the project's own scripts on the spare bases and the
ECO layouts) unless the last column names another source. Release 1.4's
figures are in run record 018, and those of release 1.4, the spare bases and
the ECO are compared in run record 021.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | setup slack >= 0 at 6.666 ns | partition +0.492 ns; top +0.251 ns | sign-off |
| hold, fast corner | slack >= 0 | partition +0.114 ns; top +0.066 ns | sign-off |
| flat timing across the levels | slack >= 0, both modes and corners | setup +0.161 ns, hold +0.051 ns | flat timing check |
| sustained throughput | >= 3.8 pixels per cycle | 3.987 | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency` |
| marker codes | filtered pixels 1 to 4094 | `+test=markers` passes; release 1.5's RTL fails it | bench, `make markers-bad` |
| rounding | halves to even above shift 0 | `+test=rounding` passes | bench |
| spare cells | about 2% of each level's cell area | partition 34 clusters, 782 cells, 8,698 um2 (2.10%); top 67 clusters, 1,541 cells, 17,141 um2 (2.07%) | spare stage, `make spares-stripe spares-top` |
| metal-only ECO: partition | 0 cells added, removed, moved or resized; nets rerouted <= 60 | 0, 0, 0, 0; 28 nets; 10 spares 17 to 53 um from the changed registers | sign-off `frozen`, goals |
| metal-only ECO: top | database unchanged | 0 cells added, removed or resized; both top runs read the same routed DEF | sign-off `frozen`, `make top-meco-unchanged` |
| paths into `result[0]` | slack >= 0 | setup +1.165 ns (spare base +2.932), hold +0.401 ns | `make paths-stripe-meco` |
| partition utilization | 68% | 67.79% (floorplan check, cell area without padding, band 65% to 72%) | floorplan check |
| top utilization of its free area | 62% | 49.75% (miss, listed) | floorplan check |
| outline | about 1.3:1 | 1.37:1, 2,831.04 x 2,071.44 um | floorplan check |
| area | 5.5 mm2 top die, 0.645 mm2 partition | 5.86 mm2 (miss, listed); 0.633 mm2 | sign-off goals |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| static IR drop | 1% per level | partition 0.36%; top 0.25% | sign-off |
| electromigration | kit's DC limits | worst 29.3% (partition), 53.7% (top) of the limit | target checks |
| product rules | 0 violations | 0 at both levels (reserved tracks, trunks, padding) | compliance report |
| clock slew | within each pin's limit | worst 0.186 ns (partition), 0.131 ns (top) | target checks |
| top clock insertion, slow corner | not later than release 1.4's | 1.267 to 2.273 ns (release 1.4: 1.603 to 2.566 ns) | target checks |
| sign-off | SIGNOFF PASS at both levels | partition spare base and ECO PASS; top spare base and ECO OPEN on the die area | `runs/excerpts/` |
| `make signoff`, clean checkout | one invocation | 0 steps failed, 1 h 47 min 33 s | run record 022 |
| CI (`.ci/run`, fresh clone) | about 30 minutes | passed in 18 min 19 s (`63794e9`) and 19 min 2 s (`3808f49`, the release commit), fresh clone, empty HOME | run record 022 |

## Use

The tools named in `tools/README.rst` must be installed, with the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). The sign-off command `signoff` is
one of them: it is the project's sign-off and is not part of this
repository. `build/` may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, both levels to GDS with layout checks, equivalence and the own scripts, side by side |
| `make signoff` | release 1.4's bases and release 1.5's ECO, then release 1.6's spare bases and metal-only ECO, the sign-off command on the four release 1.6 configurations and the project's own scripts, then `make release` |
| `make final-stripe views-stripe`, `make final-top` | each level from RTL to GDS (release 1.4's databases) |
| `make eco` | the release 1.5 ECO: patched sources, the partition's ECO stage, its views, and the top's GDS with it |
| `make spare`, `make meco` | release 1.6: both bases with spare cells, then the metal-only ECO on the partition and the top's GDS with it |
| `make markers-bad`, `make rounding-bad`, `make grant-wait` | the marker run on release 1.5's RTL, the rounding run on release 1.4's, and the testbench with the arbiters' grant-wait check |
| `make groute-top`, `make trial-top TRIAL=name` | the top, or a trial of `runs/trials`, to global route with its cut report |
| `make cut-estimate` | the plan's estimate of the spine's north-south wiring by class |
| `make formal-mutants` | proofs that mutant survivors change no port |
| `make model` | the protocol models (outside CI) |

## Documents

`doc/plan.rst` (the plan and floorplan), `doc/eco_plan.rst` (the release
1.5 ECO), `doc/spare_plan.rst` (release 1.6's spare cells and metal-only ECO), `doc/interface.rst` (ports and behaviour), `doc/design_review.rst`, `doc/constraints.rst`,
`doc/protocol_models.rst`, `doc/checks.rst`, `doc/verification_scripts.rst`,
`doc/rules.rst`, `doc/integration.rst` (hand-off datasheet),
`doc/release_notes.rst`, `tb/runs.md` (testbench runs) and `runs/` (run table
and records).

## Closed

- Specification, plan and design review (DR-1 to DR-35, ECO-1 to ECO-6,
  SP-1 to SP-7), protocol models, RTL at full size frozen at `2c5ea21` with
  the bank tiers, and a twelve-run testbench with its mutant and coverage
  bars.
- Release 1.6: the marker rule and cases in the interface specification,
  patches of the RTL, model and testbench that stack on release 1.5's, the
  directed marker run that release 1.5's RTL fails, and mutants (partition
  29 of 30, top 29 of 30, every survivor proved) and coverage (100% of
  lines) on the patched RTL.
- Bases of both levels with spare cells in the scan chains, kept through
  repair and the tree stage, and checked against the plan; the partition
  signs off (PASS) and the top is OPEN on its die area alone.
- The metal-only ECO on spare cells: no cell added, removed, moved or
  resized, 28 nets rerouted, no clock wire changed, antennas clean, abstract
  equal to the spare base's; its configurations give PASS (partition) and
  OPEN on the die area alone (top). A trial forced a spare diode onto a new
  net and routed clean.
- Review part 12 makes top mutant 24 visible at the ports, so the top's
  mutant check catches it; the grant-wait check of the arbiters stays.
- Releases 1.4 and 1.5 stay buildable from the same commit (`make
  final-stripe views-stripe final-top eco`); release 1.4's DEFs are
  repeated in every `make signoff`.
- Hand-off set of release 1.6 with committed views and manifests.

## Open

Each item stands in `signoff/pending` where a check measures it.

- Top die area, 5,864,329 um2 against 5,500,000 um2, and top utilization,
  49.75% against 62% (47.95% before the spare cells). Ten floorplans at the
  goal over three approaches overflowed global route (run records 007, 015
  and 017). The item stands under every top configuration.
- The sign-off `frozen` check still refuses a start DEF equal to the final
  one (retried for release 1.6), so the top's ECO configuration compares its
  routed netlist (ports, netlist, clock tree), and `make
  top-meco-unchanged` shows that both top runs read the same routed DEF.
  Nothing fails, so no row stands in `signoff/pending`.
- The top's setup slack fell from +0.560 to +0.251 ns on the spare base, and
  its hold from +0.067 to +0.066 ns; flat timing hold rose to +0.051 ns and
  insertion fell (run record 021). The placement bands per tier that the
  plan asked for are off.
- No ECO of this release takes a spare register, so the rules for a used
  spare register's reset and scan pins are planned but unexercised.

The figures above are from the clean-checkout `make signoff` of commit
`3c22849` (run record 022); CI passed on a fresh clone of `63794e9`, which adds
run records and pictures to that commit, in 18 min 19 s, and on the release
commit `3808f49` in 19 min 2 s.
