# muskrat-lbp

The shared line-buffer pool and four stripe filter pipelines of an automotive
four-camera image processor, on IHP SG13G2 at 150 MHz. Twenty single-port
SRAM banks hold the previous lines of four image stripes, and four identical
hardened partitions (`stripe_pipeline`, placed as `u_stripe0` to `u_stripe3`)
filter each stripe with a 3x3 or 5x5 kernel at one pixel per cycle. The top
level `lbp_top` holds the packet decoders, the bank allocator, the crossbars
and the banks.

![Routed stripe pipeline partition](doc/images/stripe_pipeline_route.png)

**Status: not signed off.** The partition `stripe_pipeline` gives SIGNOFF
PASS. The top `lbp_top` is placed but does not route yet, so it has no GDS
and no sign-off run (see *Open items*).

## Targets and results

The figures below come from the runs named in the last column, on the
sources of commit `4897be7` unless the row says otherwise. Sign-off figures
are those of the sign-off command; the others are the project's own scripts
and the flow's reports, recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| main clock, slow corner, 5% OCV | 6.666 ns, setup slack >= 0 | partition +0.549 ns; top +0.221 ns placed, ideal clocks | partition sign-off; run 003 |
| hold, fast corner | slack >= 0 | partition +0.106 ns; top not measured | partition sign-off |
| sustained throughput | >= 3.8 pixels per cycle | 3.987 | bench `test=workload` |
| latency without contention | <= 14 cycles | 12, constant | bench `test=latency` |
| partition utilization | 68% | 68.98% with fill excluded | partition sign-off |
| top utilization of its free area | 62% | 53.6% placed (miss, listed) | run 003 |
| outline | about 1.3:1 | 1.36:1, 2,902.56 x 2,131.92 um | run 003 |
| channels between partitions | <= 30 um | 15.12 um | floorplan check |
| area | about 0.7 mm2 per partition, about 5.3 mm2 in all | 0.632 mm2 per partition, 6.19 mm2 die | partition sign-off; run 003 |
| static IR drop | 1% per level (2% per rail in all) | partition 0.34%; top 0.17% estimated at placement | partition sign-off; run 003 |
| electromigration | kit's DC limits | partition: worst 26% of its limit (Via4) | target checks |
| instances | about 26,000 and 28,000 | partition 24,172; top 70,170 (listed) | target checks |
| reserved Metal5 tracks, Metal5 straps | no block wire on them; 0.24 um spacing | partition 0 of 9,961 and 0 of 171 | compliance report |
| clock trunks | Metal4 and Metal5, double spacing | partition: spacing met, 3 pin pieces of 2.69 um below Metal4 (listed) | compliance report |
| padding | one site beside every pin-dense cell | partition 0 of 7,198 | compliance report |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top not run | `runs/excerpts/` |

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, stream and packet formats, commit rules, shared banks, reset |
| `doc/plan.rst` | units, pipeline, partition interface, clocking, sizes, floorplan and power grid |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/protocol_models.rst` | the half-bank ownership and bank pipeline models |
| `doc/checks.rst` | the project's floorplan, compliance and target checks |
| `doc/verification_scripts.rst` | the scan shift and four-state reset simulations |
| `tb/runs.md` | the testbench runs and what each checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools of each step and their versions |

## Use

The tools named in `tools/README.rst` must be installed, with the IHP SG13G2
kit in `$PDK_ROOT` (default `/opt/pdk`). The sign-off command `signoff` is
one of them: it is the project's sign-off and is not part of this
repository. `build/` may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutants at both levels; the partition to GDS with the sign-off command's layout and timing checks and the equivalence proof; the top to placement; early sign-off of both placed levels; the project's own checks |
| `make synth` | synthesis of both levels |
| `make final-stripe views-stripe` | the partition from RTL to GDS and its views for the top |
| `make place-top` | the top from RTL to placement |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level from a clean checkout, the sign-off command at both levels and the project's own scripts |

## Closed

- Specification, plan and design review table; protocol models with the
  three faults they found fixed in the specification and the RTL.
- RTL of both levels at full size, `KERNEL_MAX` = 5; reference model and a
  twelve-run testbench that passes, with mutants and coverage over their bars.
- The partition through placement, clock tree, routing, GDS and SIGNOFF PASS;
  its netlist proved equal to the RTL; scan shift, four-state reset,
  compliance and target checks on it.
- The top through floorplan, placement and global route on four floorplans.

## Open items

Each open item stands in `signoff/pending` with its figure where a check
measures it.

- The top does not route. The captured bank words cross the spine three
  times more often than the routing budget counted (finding DR-14); a 600 um
  spine still overflows 3,343 at global route, and ten placement constraints
  on the read selects did not help (`runs/004_top_read_select_placement.rst`).
  The fix needs a change of the read crossbar. The clock tree, routing, GDS,
  sign-off and flat timing of the top, and the top's compliance and target
  checks, wait for it.
- The top's utilization, 53.6% of its free area against 62%, is a listed
  miss after four floorplans.
- The top has 70,170 placed cells against the estimate of 28,000; synthesis
  gives 39,218, and placement adds repeaters on the crossbar's nets.
- Three clock trunk pieces of the partition have 2.69 um of Metal3 at a
  clock gate's pin, over the 2.5 um allowance of the compliance report.
- Four mutant survivors at the top and two in the partition change nothing
  that the ports can show (`tb/runs.md`).
- RTL freeze is not declared, since DR-14 may change the read crossbar.
