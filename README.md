# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the bank allocator, the crossbars
and the banks.

![Routed top level, from the clean-checkout make signoff of run record 014](doc/images/lbp_top_route_small.png)

**Status: release 1.2, not signed off on the outline goals.** One `make
signoff` from a clean checkout of commit `6a1b4de` with an empty `build/`
(run record 014, 1 h 23 min 8 s wall time) gave SIGNOFF PASS for the partition
(30 checks) and SIGNOFF OPEN for the top (31 checks passed), whose one open
item is its die area of 6,188,026 um2 against the specification's goal of
5,500,000 um2 (listed, see *Open items*). The project's own scripts passed
in the same run, with the misses that `signoff/pending` lists. With the
sign-off command's release bars on the same build, the partition gives
SIGNOFF PASS (30 checks) and the top SIGNOFF FAIL on that one goal
(31 checks passed), since the bars allow no open item.
Release 1.2 clocks the SRAMs 0.8 ns ahead of the bank registers, which
takes the top's hold cells from 1,432 to 746 and its added cells from
15,792 to 14,803 (run record 013), and every mutant survivor of both levels
is now proved to change no port or caught by the testbench. The release
notes are in `doc/release_notes.rst`.

## Targets and results

The figures below come from the runs named in the last column, all made by
the one `make signoff` of run record 014 on a clean checkout of commit
`6a1b4de`, whose RTL is that of the freeze at `ccf88fc`. The partition's
layout equals that of commit `0837cdc` (same DEF checksum), and the top's
is that of run record 013. Sign-off figures are
those of the sign-off command; the others are the project's own scripts and
the flow's reports, recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | 6.666 ns, setup slack >= 0 | partition +0.596 ns; top +0.318 ns | sign-off of each level |
| hold, fast corner | slack >= 0 | partition +0.111 ns; top +0.071 ns | sign-off of each level |
| flat timing across the levels | slack >= 0 in both modes at both corners | setup +0.198 ns (func, slow), hold +0.050 ns (fast); every driver fully annotated, each corner's own extraction | flat timing check |
| sustained throughput | >= 3.8 pixels per cycle | 3.987 | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency`, `test=review` |
| partition utilization | 68% | 68.98% with fill excluded | partition sign-off |
| top utilization of its free area | 62% | 39.98% (miss, listed) | floorplan check |
| outline | about 1.3:1 | 1.36:1, 2,902.56 x 2,131.92 um | floorplan check |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| area | about 0.7 mm2 per partition, about 5.3 mm2 in all | 0.632 mm2 per partition, 6.19 mm2 die | sign-off of each level |
| static IR drop | 1% per level (2% per rail in all) | partition 0.34%; top 0.22% (2.66 mV) | sign-off of each level |
| electromigration | kit's DC limits | partition worst 26.1% of its limit (Via4); top worst 28.5% (Metal1), with the partitions' pins left to their own check | target checks |
| instances | about 26,000 and 28,000, at most 56,000 at the top | partition 24,184; top 41,339 routed (28,513 at synthesis), 14,803 of them added by the layout (buffer report, run record 013) | target checks |
| reserved Metal5 tracks, Metal5 straps | no block wire on them; 0.24 um spacing | 0 violations at both levels (top 0 of 50,583 and 0 of 7,141) | compliance report |
| clock trunks | Metal4 and Metal5, double spacing | 0 violations at both levels (top 0 of 2,416 wires, 0 of 2,728 shapes) | compliance report |
| padding | one site beside every pin-dense cell | 0 violations at both levels (top 0 of 14,559) | compliance report |
| clock slew | within each pin's limit | worst 0.177 ns (partition), 0.099 ns (top), slow corner | target checks |
| sign-off | SIGNOFF PASS at both levels | partition PASS, 30 checks; top OPEN on its die-area goal, 31 checks passed | `runs/excerpts/` |
| release bars | nothing open | partition PASS, 30 checks; top FAIL on its die-area goal alone, 31 checks passed | `runs/excerpts/` |
| `make signoff`, clean checkout | one invocation | 0 steps failed, 1 h 23 min 8 s | run record 014 |

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, stream and packet formats, commit rules, shared banks, reset |
| `doc/plan.rst` | units, pipeline, crossbar slot parity, partition interface, clocking, sizes, floorplan and power grid |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/protocol_models.rst` | the half-bank ownership and bank pipeline models |
| `doc/checks.rst` | the project's floorplan, compliance, target and flat timing checks |
| `doc/rules.rst` | the product rule script: kit files read, rules written, use against the kit |
| `doc/integration.rst` | datasheet for chip integration: hand-off set, pins, budgets, clock, power, reserved tracks, scan, reset |
| `doc/verification_scripts.rst` | scan shift, four-state reset and equivalence scripts |
| `tb/runs.md` | the testbench runs and what each checks |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/release_notes.rst` | release 1.2: contents, sign-off state, what is closed and open |
| `tools/README.rst` | the tools of each step and their versions |

## Use

The tools named in `tools/README.rst` must be installed, with the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). The sign-off command `signoff` is
one of them: it is the project's sign-off and is not part of this
repository. `build/` may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, mutants and coverage at both levels; both levels to GDS with the sign-off command's early check on the placed layout and its layout and timing checks on the routed one; equivalence of both levels; the project's own checks |
| `make synth` | synthesis of both levels |
| `make final-stripe views-stripe` | the partition from RTL to GDS and its views for the top |
| `make final-top` | the top from RTL to GDS |
| `make flat-timing` | flat timing of the routed top with the partitions expanded |
| `make release` | each level's hand-off set in `build/release/`, its manifest, views and compliance report in `release/`, and the tables of `doc/integration.rst` |
| `make formal-mutants` | proofs that the five mutant survivors change no port, and `formal-mutants-bad`, the same proofs failing on edited RTL (both in CI) |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level from a clean checkout, the sign-off command at both levels and the project's own scripts |

## RTL freeze

The RTL is frozen at commit `ccf88fc`, the last commit that changes `rtl/`
and the RTL that both levels' sign-off runs read. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. Coverage runs in CI from the freeze on.

## Closed

- Specification, plan and design review table, with the second review's six
  cases (DR-15 to DR-20) each covered by a part of the bench run
  `test=review`; protocol models with the three faults they found fixed.
- RTL of both levels at full size, `KERNEL_MAX` = 5; reference model and a
  twelve-run testbench that passes, with mutants and coverage over their
  bars.
- The crossbar's lines shared in time by a slot parity (DR-14, reviewed as
  DR-21 and DR-22), which took the top from 39,218 to 28,513 cells at
  synthesis and let it route.
- Both levels through placement, scan stitching, clock tree with Metal4 and
  Metal5 trunks, routing with 0 router violations, GDS and views; the
  partition SIGNOFF PASS and the top SIGNOFF OPEN on its die-area goal alone;
  equivalence of both levels' last netlists with the RTL; scan shift,
  four-state reset, compliance, target and flat timing checks on both routed
  levels. RTL freeze declared.
- Flat timing with the partitions' and the top's parasitics joined at each
  partition pin and each corner's own extraction (no driver partly
  annotated).
- Hand-off set (`make release`): committed abstracts, Liberty at three
  corners, SDC of both modes, compliance reports and manifests in
  `release/`, compared with the rebuilt ones by the sign-off command; a
  rebuild at two threads repeated every checksum (run record 008);
  integration notes and the product rule script's description.
- Every mutant survivor proved to change no port: top 5, 11 and 14 and
  partition 18 and 100 (`make formal-mutants`, in CI with its bad-input
  runs). Top mutants 94, 99 and 106 are caught by review parts 9 and 10
  (`tb/runs.md`).
- The top's added cells fixed at their cause (run record 011): ties shared
  along the bank pin edges, diodes only on partition pins without antenna
  values, a via stack over each clock trunk pin, port buffers held after
  placement and repairs that start from `sg13g2_buf_2`; 24,100 to 15,792
  added cells, 50,598 to 42,048 routed instances.
- The top's clock tree with a skew bound of 0.08 ns and a lag of 0.05 ns on
  the partitions' clock pins: the registers of both levels spread over 0.119
  ns at the slow corner (run record 014; 0.192 ns in release 1.0), with the
  trunks on Metal4 and Metal5 at double spacing.
- The SRAM clocks lead the bank registers by 0.8 ns, since the SRAM samples
  its data and address pins late, and the top's repairs start from
  `sg13g2_inv_2`: 746 hold cells where there were 1,432, 14,803 added cells
  in all (run record 013).
- One `make signoff` from a clean checkout of `6a1b4de`: 0 steps failed,
  1 h 23 min 8 s (run record 014). Releases 1.1 and 1.0 came from the same
  command on `6d1597a` and `d52bb41` (run records 012 and 010).
- `.ci/run` on a fresh clone of commit `6a1b4de` (the sources of release
  1.2, before its documents) with an empty HOME: `ci: 3 passed, 0 failed`,
  exit 0, in 51 minutes, while the clean-checkout `make signoff` of run
  record 014 shared the machine.

## Open items

Each open item stands in `signoff/pending` with its figure where a check
measures it.

- The specification's die-area goal for the top, at most 5,500,000 um2, is
  a listed miss at 6,188,026 um2. Three floorplans at the goal (run record
  007) overflowed global route about ten times as much as the signed-off
  one, so the top's sign-off reads SIGNOFF OPEN on that row. The
  partition's outline of 632,195 um2 is within its goal of 645,000 um2.
- The top's utilization, 39.98% of its free area against 62%, is a listed
  miss for the same cause.
- The layout still adds 14,803 buffers, inverters, ties and diodes at the
  top (run record 013). The repeater trees on captured words, selects and
  write lines grew by 727 cells with the last change, because the tree
  stage's repair kept 2,024 more of the global placer's repeaters; why it
  did was not looked at. The worst setup path runs from the slot parity register through a
  write line's select tree, and its slack moved between +0.18 and +0.55 ns
  in layouts that differ only in their repairs; that cause was not fixed.
- The top's clock insertion at the slow corner runs from 1.108 to 2.025
  ns. The SRAM clock lead of 0.8 ns is set on purpose; the registers'
  spread was not narrowed on a new floorplan, since none met the die-area
  goal.
- Top mutant 14 and the four other proved survivors are still counted as
  survivors by the sign-off command's mutant check, whose own proof starts
  from all zeros and not from a reset.
