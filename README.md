# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the bank allocator, the crossbars
and the banks.

![Routed top level, from the clean-checkout make signoff of run record 016](doc/images/lbp_top_route_small.png)

**Status: release 1.3, not signed off on the outline goals.** One `make
signoff` from a clean checkout of commit `cd980b5` with an empty `build/`
(run record 016, 1 h 39 min 43 s wall time) gave SIGNOFF PASS for the
partition and SIGNOFF OPEN for the top, whose one open item is its die area
of 6,188,026 um2 against the goal of 5,500,000 um2. The project's own
scripts passed in the same run, with the top's utilization listed. Under the release bars the top gives SIGNOFF FAIL on that goal
alone. A fourth attempt at the goal, with a read crossbar that selects in
each bank tier first, overflowed global route 12 to 15 times as much as the
signed-off floorplan and was not taken (run record 015). The design is that
of release 1.2; release notes are in `doc/release_notes.rst`.

## Targets and results

The figures come from run record 016 unless the last column names another
source. Sign-off figures are the sign-off command's; the others are the
project's own scripts, recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | setup slack >= 0 at 6.666 ns | partition +0.596 ns; top +0.318 ns | sign-off |
| hold, fast corner | slack >= 0 | partition +0.111 ns; top +0.071 ns | sign-off |
| flat timing across the levels | slack >= 0, both modes and corners | setup +0.198 ns, hold +0.050 ns | flat timing check |
| sustained throughput | >= 3.8 pixels per cycle | 3.987 | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency` |
| partition utilization | 68% | 68.98% with fill excluded | partition sign-off |
| top utilization of its free area | 62% | 39.98% (miss, listed) | floorplan check |
| outline | about 1.3:1 | 1.36:1, 2,902.56 x 2,131.92 um | floorplan check |
| area | 5.5 mm2 top die, 0.645 mm2 partition | 6.19 mm2 (miss, listed); 0.632 mm2 | sign-off goals |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| static IR drop | 1% per level | partition 0.34%; top 0.22% | sign-off |
| electromigration | kit's DC limits | worst 26.1% (partition), 28.5% (top) of the limit | target checks |
| product rules | 0 violations | 0 at both levels (reserved tracks, trunks, padding) | compliance report |
| clock slew | within each pin's limit | worst 0.177 ns (partition), 0.099 ns (top) | target checks |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN on its die area | `runs/excerpts/` |
| `make signoff`, clean checkout | one invocation | 0 steps failed, 1 h 39 min 43 s | run record 016 |
| CI (`.ci/run`, fresh clone) | about 30 minutes | passed in 20 min 56 s (`86f9344`) and 17 min 45 s (`4fc8be7`) | run record 016 |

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
| `make formal-mutants` | proofs that the mutant survivors change no port |
| `make model` | the protocol models (outside CI) |

## Documents

`doc/plan.rst` (the plan and floorplan), `doc/interface.rst` (ports and
behaviour), `doc/design_review.rst`, `doc/constraints.rst`,
`doc/protocol_models.rst`, `doc/checks.rst`, `doc/verification_scripts.rst`,
`doc/rules.rst`, `doc/integration.rst` (hand-off datasheet),
`doc/release_notes.rst`, `tb/runs.md` (testbench runs) and `runs/` (run table
and records).

## Closed

- Specification, plan and design review (DR-1 to DR-28), protocol models,
  RTL at full size frozen at `ccf88fc`, and a twelve-run testbench with its
  mutant and coverage bars; every mutant survivor is proved to change no
  port or caught by the bench.
- Both levels placed, scan-stitched, clock-tree built with double-spaced
  Metal4 and Metal5 trunks, routed with no router violation and streamed to
  GDS; the partition signed off; equivalence, scan shift, four-state reset,
  compliance, target and flat timing checks pass at both levels.
- Hand-off set with committed views and manifests; the hand-off SPEFs now
  repeat byte for byte on a rebuild.
- CI runs its parts side by side: 20 min 56 s where it took 50 to 53.

## Open

Each item stands in `signoff/pending` where a check measures it.

- Top die area, 6,188,026 um2 against 5,500,000 um2, and top utilization,
  39.98% against 62%. Seven floorplans at the goal overflowed global route
  (run records 007 and 015). At the goal's spine the allocator's and the
  write path's nets alone need about 70% of the north-south room, so the
  goal would need per-tier arbiters and address selects, not tried.
- The layout adds 14,803 cells at the top, and its worst setup path, from
  the slot parity register through a write line's select tree, moves by
  0.37 ns between layouts that differ only in repairs (run record 013).
- The top's clock insertion runs from 1.108 ns (SRAM clocks, led by 0.8 ns
  on purpose) to 2.025 ns at the slow corner; hold slack is +0.071 ns at
  sign-off and +0.050 ns in flat timing.
- The sign-off command's mutant check still counts the five proved
  survivors as survivors.
