# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the claim logic, three bank tiers
with their arbiters and selects, the read lines and the banks.

![Routed top level, from the clean-checkout make signoff of run record 018](doc/images/lbp_top_route_small.png)

**Status: release 1.4, not signed off on the outline goals.** One `make
signoff` from a clean checkout of commit `c97de49` with an empty `build/`
(run record 018, 1 h 17 min 15 s wall time) gave SIGNOFF PASS for the partition and
SIGNOFF OPEN for the top, whose one open item is its die area of 5,864,329
um2 against the goal of 5,500,000 um2 (release 1.3: 6,188,026 um2). The
project's own scripts passed in the same run, with the top's utilization
listed. Under the release bars the top gives SIGNOFF FAIL on that goal
alone. The fifth attempt at the goal moved each bank tier's arbiters and
selects into a unit beside its banks (RTL frozen at `2c5ea21`); at the goal's
outline it overflowed global route far beyond what detailed routing clears,
and at a 490 um spine it routed clean on a die 5.2% smaller than release
1.3's (run record 017). Release notes are in `doc/release_notes.rst`.

## Targets and results

The figures come from run record 018 unless the last column names another
source. Sign-off figures are the sign-off command's; the others are the
project's own scripts, recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | setup slack >= 0 at 6.666 ns | partition +0.578 ns; top +0.560 ns | sign-off |
| hold, fast corner | slack >= 0 | partition +0.108 ns; top +0.067 ns | sign-off |
| flat timing across the levels | slack >= 0, both modes and corners | setup +0.268 ns, hold +0.048 ns | flat timing check |
| sustained throughput | >= 3.8 pixels per cycle | 3.987 | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency` |
| partition utilization | 68% | 68.25% with fill excluded | partition sign-off |
| top utilization of its free area | 62% | 47.95% (miss, listed) | floorplan check |
| outline | about 1.3:1 | 1.37:1, 2,831.04 x 2,071.44 um | floorplan check |
| area | 5.5 mm2 top die, 0.645 mm2 partition | 5.86 mm2 (miss, listed; release 1.3: 6.19); 0.633 mm2 | sign-off goals |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| static IR drop | 1% per level | partition 0.33%; top 0.25% | sign-off |
| electromigration | kit's DC limits | worst 29.9% (partition), 52.9% (top) of the limit | target checks |
| product rules | 0 violations | 0 at both levels (reserved tracks, trunks, padding) | compliance report |
| clock slew | within each pin's limit | worst 0.176 ns (partition), 0.087 ns (top) | target checks |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN on its die area | `runs/excerpts/` |
| `make signoff`, clean checkout | one invocation | 0 steps failed, 1 h 17 min 15 s | run record 018 |
| CI (`.ci/run`, fresh clone) | about 30 minutes | passed in 21 min 30 s (`c97de49`) and 16 min 2 s (`ebd6641`, the release commit) | run record 018 |

## Use

The tools named in `tools/README.rst` must be installed, with the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). The sign-off command `signoff` is
one of them: it is the project's sign-off and is not part of this
repository. `build/` may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, both levels to GDS with layout checks, equivalence and the own scripts, side by side |
| `make signoff` | every level from a clean checkout, the sign-off command at both levels and the project's own scripts, then `make release` |
| `make final-stripe views-stripe`, `make final-top` | each level from RTL to GDS |
| `make groute-top`, `make trial-top TRIAL=name` | the top, or a trial of `runs/trials`, to global route with its cut report |
| `make cut-estimate` | the plan's estimate of the spine's north-south wiring by class |
| `make formal-mutants` | proofs that mutant survivors change no port |
| `make model` | the protocol models (outside CI) |

## Documents

`doc/plan.rst` (the plan and floorplan), `doc/interface.rst` (ports and
behaviour), `doc/design_review.rst`, `doc/constraints.rst`,
`doc/protocol_models.rst`, `doc/checks.rst`, `doc/verification_scripts.rst`,
`doc/rules.rst`, `doc/integration.rst` (hand-off datasheet),
`doc/release_notes.rst`, `tb/runs.md` (testbench runs) and `runs/` (run table
and records).

## Closed

- Specification, plan and design review (DR-1 to DR-35), protocol models,
  RTL at full size frozen at `2c5ea21` with the bank tiers, and a twelve-run
  testbench with its mutant and coverage bars; the RTL's port traces equal
  release 1.3's cycle for cycle in all twelve runs.
- Both levels placed, scan-stitched, clock-tree built with double-spaced
  Metal4 and Metal5 trunks, routed with no router violation and streamed to
  GDS; the partition signed off; equivalence, scan shift, four-state reset,
  compliance (0 violations), target and flat timing checks pass at both
  levels.
- The top's die from 6,188,026 to 5,864,329 um2 (run record 017).
- Hand-off set with committed views and manifests.

## Open

Each item stands in `signoff/pending` where a check measures it.

- Top die area, 5,864,329 um2 against 5,500,000 um2, and top utilization,
  47.95% against 62%. Ten floorplans at the goal over three approaches
  overflowed global route (run records 007, 015 and 017); with the bank tiers
  the spine's north-south demand at the goal stayed at 104% to 116% of its
  room, since the tiers' own arbitration and select wiring stays in it.
- Top mutant 24 (a grant turn at bank 2) survives: it changes the grant
  order and handshake cycles in a case that the locked testbench does not
  run, and no output value; the sign-off command also counts the proved
  survivor 7 as a survivor.
- The top's clock insertion runs from 1.603 ns (SRAM clocks, led by 0.8 ns
  on purpose) to 2.566 ns at the slow corner, 0.5 ns later than release
  1.3's; hold slack is +0.067 ns at sign-off and +0.048 ns in flat timing.
- The placement bands per tier that the plan asked for raised the tier gaps'
  east-west demand and are off (`tier_bands` 0).

The figures above are from the clean-checkout `make signoff` of commit
`c97de49` (run record 018); CI passed on a fresh clone of that commit in
21 min 30 s, and on the release commit `ebd6641` in 16 min 2 s.
