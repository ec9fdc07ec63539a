# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the claim logic, three bank tiers
with their arbiters and selects, the read lines and the banks.

![Routed top level, from the clean-checkout make signoff of run record 020](doc/images/lbp_top_route_small.png)

**Status: release 1.5, not signed off on the outline goals.** Release 1.5
rounds halves to even in every stripe pipeline, made as a functional ECO on
release 1.4's routed databases (`doc/eco_plan.rst`). One `make signoff` from
a clean checkout of commit `0c9bfa3` with an empty `build/` (run
record 020, 1 h 12 min 20 s wall time) rebuilt both levels' base databases, whose
routed DEFs equal release 1.4's, ran the ECO, and gave SIGNOFF PASS for the
partition's ECO configuration and SIGNOFF OPEN for the top's, whose one open
item is its die area of 5,864,329 um2 against the goal of 5,500,000 um2,
unchanged by the ECO. The project's own scripts passed in the same run, with
the top's utilization listed. Under the release bars the partition gives
SIGNOFF PASS and the top SIGNOFF FAIL on that goal alone. Release notes are in
`doc/release_notes.rst`.

## Targets and results

The figures come from run record 020 (the sign-off command on the ECO
configurations and the project's own scripts on the ECO layouts) unless the
last column names another source. Release 1.4's figures are in run record
018; those before and after the ECO are compared in run record 019.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | setup slack >= 0 at 6.666 ns | partition +0.578 ns; top +0.560 ns | sign-off |
| hold, fast corner | slack >= 0 | partition +0.108 ns; top +0.067 ns | sign-off |
| flat timing across the levels | slack >= 0, both modes and corners | setup +0.268 ns, hold +0.048 ns | flat timing check |
| sustained throughput | >= 3.8 pixels per cycle | 3.987 | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency` |
| rounding | halves to even above shift 0 | `+test=rounding` passes; release 1.4's RTL fails it | bench, `make rounding-bad` |
| ECO: partition | goals of the ECO plan | 121 cells added (<= 125), 7 removed (<= 8), 0 moved or resized, 219 nets rerouted (<= 250) | sign-off `frozen`, goals |
| ECO: top | database unchanged | 0 cells added, removed or resized; routed DEF equal to release 1.4's | sign-off `frozen`, `make base-unchanged` |
| partition utilization | 68% | 68.42% with fill excluded (cell area 426,380 um2; release 1.4: 68.25%) | partition sign-off |
| top utilization of its free area | 62% | 47.95% (miss, listed) | floorplan check |
| outline | about 1.3:1 | 1.37:1, 2,831.04 x 2,071.44 um | floorplan check |
| area | 5.5 mm2 top die, 0.645 mm2 partition | 5.86 mm2 (miss, listed); 0.633 mm2 | sign-off goals |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| static IR drop | 1% per level | partition 0.33%; top 0.25% | sign-off |
| electromigration | kit's DC limits | worst 30.1% (partition), 53.0% (top) of the limit | target checks |
| product rules | 0 violations | 0 at both levels (reserved tracks, trunks, padding) | compliance report |
| clock slew | within each pin's limit | worst 0.176 ns (partition), 0.087 ns (top) | target checks |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN on its die area | `runs/excerpts/` |
| `make signoff`, clean checkout | one invocation | 0 steps failed, 1 h 12 min 20 s | run record 020 |
| CI (`.ci/run`, fresh clone) | about 30 minutes | passed in 16 min 31 s (`0c9bfa3`) and 16 min 38 s (`a15c740`, after the release commit) | run record 020 |

## Use

The tools named in `tools/README.rst` must be installed, with the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). The sign-off command `signoff` is
one of them: it is the project's sign-off and is not part of this
repository. `build/` may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, both levels to GDS with layout checks, equivalence and the own scripts, side by side |
| `make signoff` | both base levels from a clean checkout, the ECO, the sign-off command on both ECO configurations and the project's own scripts, then `make release` |
| `make final-stripe views-stripe`, `make final-top` | each level from RTL to GDS (release 1.4's databases) |
| `make eco` | the release 1.5 ECO: patched sources, the partition's ECO stage, its views, and the top's GDS with it |
| `make rounding-bad`, `make grant-wait` | the rounding run on release 1.4's RTL, and the testbench with the arbiters' grant-wait check |
| `make groute-top`, `make trial-top TRIAL=name` | the top, or a trial of `runs/trials`, to global route with its cut report |
| `make cut-estimate` | the plan's estimate of the spine's north-south wiring by class |
| `make formal-mutants` | proofs that mutant survivors change no port |
| `make model` | the protocol models (outside CI) |

## Documents

`doc/plan.rst` (the plan and floorplan), `doc/eco_plan.rst` (the release
1.5 ECO), `doc/interface.rst` (ports and behaviour), `doc/design_review.rst`, `doc/constraints.rst`,
`doc/protocol_models.rst`, `doc/checks.rst`, `doc/verification_scripts.rst`,
`doc/rules.rst`, `doc/integration.rst` (hand-off datasheet),
`doc/release_notes.rst`, `tb/runs.md` (testbench runs) and `runs/` (run table
and records).

## Closed

- Specification, plan and design review (DR-1 to DR-35, ECO-1 to ECO-6),
  protocol models, RTL at full size frozen at `2c5ea21` with the bank tiers,
  and a twelve-run testbench with its mutant and coverage bars.
- Release 1.5's rounding ECO: the specification's rule and cases, the
  patches of the RTL, model and testbench in `eco/`, the directed rounding
  run that release 1.4's RTL fails, the ECO stage on the routed partition
  with its own sign-off configuration (SIGNOFF PASS, `frozen` and the ECO's
  goals met), and the top's configuration with the ECO partition (OPEN on
  its die area alone). Release 1.4 stays buildable from the same commit.
- Both levels placed, scan-stitched, clock-tree built with double-spaced
  Metal4 and Metal5 trunks, routed with no router violation and streamed to
  GDS; equivalence, scan shift, four-state reset, compliance (0
  violations), target and flat timing checks pass on the ECO layouts.
- Review part 11 makes requester 19 meet lower requesters at bank 2, and the
  grant-wait check of the arbiters (interface specification, section 5.4)
  fails on top mutant 24's change (`make grant-wait-bad`).
- Hand-off set of release 1.5 with committed views and manifests.

## Open

Each item stands in `signoff/pending` where a check measures it.

- Top die area, 5,864,329 um2 against 5,500,000 um2, and top utilization,
  47.95% against 62%. Ten floorplans at the goal over three approaches
  overflowed global route (run records 007, 015 and 017). The ECO keeps the
  top's database, so the item stands under both top configurations.
- Top mutant 24 survives the sign-off mutant check. The grant-wait check
  catches it, but the sign-off bench may not bind a checker into the design,
  and the ports show no rule that the mutant breaks.
- The sign-off `frozen` check refuses a start DEF equal to the final one, so
  the top's ECO configuration compares its routed netlist (ports, netlist,
  clock tree) and `make base-unchanged` compares its routed DEF with
  release 1.4's.
- The ECO stage was not run with an antenna diode forced onto a new net.
- The top's clock insertion runs to 1.603 to 2.566 ns at the slow corner, 0.5
  ns later than release 1.3's; hold slack is +0.067 ns at sign-off and
  +0.048 ns in flat timing. The placement bands per tier that the
  plan asked for are off.

The figures above are from the clean-checkout `make signoff` of commit
`0c9bfa3` (run record 020); CI passed on a fresh clone of that commit
in 16 min 31 s, and on `a15c740`, after the release commit `07d1146`, in
16 min 38 s.
