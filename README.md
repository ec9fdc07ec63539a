# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the claim logic, three bank tiers
with their arbiters and selects, the read lines and the banks.

![Routed top level of release 1.7, the layout of run records 023 and 024](doc/images/lbp_top_route_small.png)

**Status: release 1.7, not signed off on the outline goals.** Release 1.7
lays out both levels anew from the frozen RTL with the patches of releases
1.5 (halves rounded to even), 1.6 (filtered pixels clamped to 1 to 4094)
and 1.7: a line shorter than the width as line K-2 of a frame no longer
holds the port, and `scan_en` is timed in shift mode, so that its switch
between shift and capture is set up and held at every scan flip-flop and
clock gate. Both layouts carry the spare cells of `doc/spare_plan.rst`, none
of them used. One `make signoff` from a clean checkout of commit `5550c82`
with an empty `build/` (run record 024, 1 h 20 min 35 s of wall time) gave
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, whose one open
item is the die area of 5,864,329 um2 against the goal of 5,500,000 um2,
unchanged since release 1.4. The project's own scripts passed in the same
run, with the top's utilization listed. Under the release bars the partition
gives SIGNOFF PASS and the top SIGNOFF FAIL on that goal alone. Release
notes are in
`doc/release_notes.rst`.

## Targets and results

The figures come from run record 024 (the clean-checkout `make signoff` of
commit `5550c82`) unless the last column names another source. The
working runs before it are in run record 023, and releases 1.4 to 1.6 in
run records 018 to 022.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | setup slack >= 0 at 6.666 ns | partition +0.643 ns; top +0.437 ns | sign-off |
| hold, fast corner | slack >= 0 | partition +0.099 ns; top +0.091 ns | sign-off |
| shift mode, 20 ns, `scan_en` free | setup and hold >= 0 | partition setup +2.671, hold +0.099 ns; top setup +1.842, hold +0.091 ns | sign-off |
| `scan_en` switch, flat, from the top's port | setup and hold >= 0 at its budget (8.1 ns, 0.1 ns) | setup +1.579 ns (slow), hold +0.116 ns (fast) | flat timing check |
| flat timing across the levels | slack >= 0, both modes and corners | setup +0.358 ns, hold +0.061 ns | flat timing check |
| short line as line K-2 | the port is never held | 24 cases at kernels 3 and 5 pass; release 1.6's RTL fails all 24 | bench `test=overlap`, `make short-line-bad` |
| sustained throughput | >= 3.8 pixels per cycle on the plan's mixed-width workload (plan, section 1) | 3.987, with the cycles counted from the first accepted beat, the first of 38 configuration beats ahead of the first pixel | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency` |
| marker codes | filtered pixels 1 to 4094 | passes inside `test=config_packets` | bench |
| spare cells | about 2% of each level's cell area | partition 34 clusters, 782 cells; top 67 clusters, 1,541 cells; none used | `make spares-stripe spares-top` |
| partition utilization | 68% | 68.01% (floorplan check, band 65% to 72%) | floorplan check |
| top utilization of its free area | 62% | 50.66% (miss, listed) | floorplan check |
| outline | about 1.3:1 | 1.37:1, 2,831.04 x 2,071.44 um | floorplan check |
| area | 5.5 mm2 top die, 0.645 mm2 partition | 5.86 mm2 (miss, listed); 0.633 mm2 | sign-off goals |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| static IR drop | 1% per level | partition 0.34%; top 0.25% | sign-off |
| electromigration | kit's DC limits | worst 28.8% (partition), 54.4% (top) of the limit | target checks |
| product rules | 0 violations | 0 at both levels | compliance report |
| clock slew | within each pin's limit | worst 0.193 ns (partition), 0.087 ns (top) | target checks |
| top clock insertion, slow corner | not later than release 1.4's | 1.066 to 2.002 ns (release 1.4: 1.603 to 2.566 ns) | target checks |
| power, typical corner | reported | partition 24.6 mW; top 166.5 mW | sign-off |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN on the die area | `runs/excerpts/` |
| `make signoff`, clean checkout | one invocation | 0 steps failed, 1 h 20 min 35 s | run record 024 |
| CI (`.ci/run`, fresh clone) | about 30 minutes | passed in 15 min 14 s (`5550c82`) and 13 min 45 s (`a6c2250`, the release commit), empty HOME | run record 024 |

## Use

The tools named in `tools/README.rst` must be installed, with the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). The sign-off command `signoff` is
one of them: it is the project's sign-off and is not part of this
repository. `build/` may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, both levels to GDS with layout checks, equivalence and the own scripts, side by side |
| `make signoff` | both levels from the patched sources to GDS, the sign-off command on each with the project's own scripts beside it, flat timing, then `make release` |
| `make sources` | the frozen RTL, model and testbench with the patches of `eco/` applied in order, in `build/src` |
| `make final-stripe views-stripe`, `make final-top` | each level from the patched sources to GDS |
| `make short-line-bad`, `make grant-wait` | the short line run on release 1.6's RTL, which must fail, and the testbench with the arbiters' grant-wait check |
| `make groute-top`, `make trial-top TRIAL=name` | the top, or a trial of `runs/trials`, to global route with its cut report |
| `make formal-mutants` | proofs that mutant survivors change no port |
| `make model` | the protocol models (outside CI) |

The scripts, patches and configurations of releases 1.5 and 1.6, which
made their changes as ECOs on routed databases (`flow/eco.mk`,
`flow/eco/`, `flow/meco.mk`, `flow/meco/`, `tests/eco/markers.mk`,
`tests/eco/rounding_bad.sh`, `tests/spares/`, `flow/checks/same_def.py`,
`signoff/*_eco.toml`, `*_spare.toml`, `*_meco.toml`, `designs/*_eco.json`,
`designs/*_meco.json`), stay in the tree outside the build and CI. They
run at commit `27e496d` (`make eco`, `make spare meco`).

## Documents

`doc/plan.rst` (the plan and floorplan), `doc/interface.rst` (ports and
behaviour), `doc/design_review.rst`, `doc/constraints.rst`,
`doc/integration.rst` (hand-off datasheet), `doc/spare_plan.rst` (spare
cells; release 1.6's metal-only ECO), `doc/eco_plan.rst` (release 1.5's
ECO), `doc/protocol_models.rst`, `doc/checks.rst`,
`doc/verification_scripts.rst`, `doc/rules.rst`, `doc/release_notes.rst`,
`tb/runs.md` (testbench runs) and `runs/` (run table and records).

## Closed

- Specification, plan and design review (DR-1 to DR-35, ECO-1 to ECO-6,
  SP-1 to SP-7), protocol models, RTL at full size frozen at `2c5ea21`, and
  a twelve-run testbench with its mutant and coverage bars.
- Release 1.7's short line mend (`eco/short_line_rtl.patch`) with its run:
  24 cases of a short line as line K-2 at kernels 3 and 5, inside
  `test=overlap` and alone, which release 1.6's RTL fails (`make
  short-line-bad`); DR-16's cover names it.
- `scan_en` timed in shift at both levels and in flat timing, with the
  datasheet's budget, setup and hold at the slow and fast corners; the
  tree stage repairs shift where it misses. The integration notes (sections
  4.2 and 8) and the timing constraints datasheet state what is timed.
- The interface datasheet's claim order, error and stall counts, cut lines,
  the hold after a frame cut in its first line and reset of `config_error`,
  and the plan's definition of the mixed-width workload.
- Both levels laid out anew from the patched sources with the spare
  clusters; the partition signs off (PASS) and the top is OPEN on its die
  area alone. Mutants (partition 29 of 30, top 29 of 30, every survivor
  proved on the patched RTL) and coverage (100% of lines) on the patched
  RTL.
- Equivalence, scan shift of all eight chains, four-state reset, compliance
  with 0 violations, the spare check and the target checks on both levels,
  and flat timing of the top with the partition in all four instances.
- Hand-off set of release 1.7 with committed views and manifests.

## Open

Each item stands in `signoff/pending` where a check measures it.

- Top die area, 5,864,329 um2 against 5,500,000 um2, and top utilization,
  50.66% against 62%. Ten floorplans at the goal over three approaches
  overflowed global route (run records 007, 015 and 017). The wider
  keep-out beside the partition stack (13 um) raised the utilization from
  release 1.6's 49.75%.
- The placement bands per tier that the plan asked for are off.
- No change has taken a spare cell in this layout, so the rules for a used
  spare register's reset and scan pins are planned but unexercised.
- The sign-off `frozen` check refused a start DEF equal to the final one in
  release 1.6; release 1.7 makes no ECO, so it was not tried again.

The figures above are from the clean-checkout `make signoff` of commit
`5550c82` (run record 024); CI passed on fresh clones of `5550c82` and of
the release commit `a6c2250`.
