# Testbench runs

The testbench `lbp_tb` drives the four input ports of `lbp_top` from stimulus that it generates from a seed, and checks every output beat (pixel and sync) and `config_error` against the reference model in `model/lbp_model_pkg.sv`. A run is chosen by `+test=NAME` and `+seed=N`, and the clock period is taken from `+period_ns` (6.666 ns by default). Every run starts and ends with a reset of the model and the design, checks that no beat is missing or extra, and ends with `BENCH PASS` only when every check passed.

## Checks in every run

| check | rule |
|---|---|
| output beats | pixel and sync equal to the model, in order, none missing and none extra |
| output hold | a beat offered while `out<s>_ready` is low stays valid and unchanged |
| reset | `in<s>_ready`, `out<s>_valid` and `config_error` low while `rst_n` is low, and the ports closed until the internal reset is released |
| quiet points | `config_error[s]` equal to the model after 16 cycles without input, with `in<s>_ready` high and the outputs drained |
| watchdog | a failure when no beat moves for 6,000 cycles while work is pending, or after 400,000 cycles |

## Runs

The cycles and times are those of the sign-off bench check on the RTL of commit 50a9959 with the scan change of ccf88fc, in Verilator 5.046 with one thread per run and the 6.666 ns period.

| plusargs | checks | cycles | time |
|---|---|---|---|
| `+test=workload` | widths 1,024, 640, 512 and 480 at kernel 5, 15,360 pixels per port, stripes 2 and 3 on opposite halves of banks 10 to 14, sources always valid, outputs always ready. Prints `FIGURE pixels_per_cycle` and gives the activity for power | 15,483 | 1.5 s |
| `+test=latency` | kernels 3 and 5, widths 32 to 1,024, whole and half-slot maps, a new set at every frame sent inside the frame before, frames ended by the next frame start, coefficient changes in every frame, input gaps. Every latency must be exactly 12 cycles. Prints `FIGURE latency_cycles` | 9,044 | 0.8 s |
| `+test=stall` | stalls of 1 to 50 cycles from `out<s>_ready`, one across a frame boundary, and input gaps. Latency 12 is required for every window accepted more than 24 cycles after a stall ends | 5,809 | 0.5 s |
| `+test=config_packets` | a packet right after a frame start, coefficients and shift changed in every frame, shifts 0 to 15 with clamping at both ends, every malformed case (unknown type, wrong length for every type, reserved bits of every payload, a pixel inside a packet), the clear packet, an error after a clear, two packets of one type. `config_error` is checked in every cycle against the 8-cycle bound | 3,053 | 0.3 s |
| `+test=config_commit` | rules C1 to C5 failing one at a time and failing again at the next frame start, width 528 with a half slot in each of the five slots in turn (C4 fails) and on whole slots (passes), slots above the kernel ignored, a width change to 640 without a whole-slot map, a kernel change without a new map, over-long lines, pixels after a frame end, a frame without frame end, absent and scattered line end flags, frames shorter than the kernel | 11,204 | 1.0 s |
| `+test=overlap` | two and three stripes on the same half banks with back-to-back frames and no blanking, a re-claim by the owner while another stripe waits, a new map committed while the previous frame still runs, one-line frames queueing behind a long frame. The stripe that waited must deliver its frame before the owner's next frame. Then all four stripes on one group of five whole banks at a time, for every group, with two frames each: every half bank queues three stripes behind its owner, every row stream meets every bank of the group, and no stripe's second frame may deliver before another stripe's first frame. Last, frames cut one or two pixels after their frame start by the next frame start, on four stripes sharing banks 0 to 4 by halves, so that frame starts follow each other within a claim's wait. Then the protocol model cases TB-2 to TB-6 (section below). After the end-of-run checks and a reset, the 24 cases of the short line run (section below) follow from cycle 40,298 | 66,909 | 3.0 to 4.3 s |
| `+test=backpressure` | random `out<s>_ready` and input gaps of up to 3 cycles on private and half-shared banks, random sets every frame. Then, after the end-of-run checks and a reset, the same with random maps and input gaps of up to 8 cycles, drawn from the generators of the next seed (part 2 starts at cycle 8,834) | 24,223 | 2.5 s |
| `+test=reset +seed=1` | a 2-cycle first reset with a frame start offered through it, a full frame at the reset values, four resets in mid-traffic (mid-frame, right after a frame start, with outputs held back and a malformed packet in flight, right after a configuration beat), beats held through a reset or first offered in the cycle after `rst_n` rises, stray pixels before the next frame start | 13,841 | 1.1 s |
| `+test=reset +seed=2` | the same with a 5-cycle first reset, withdrawn beats during it and the reset cases in another order | 9,996 | 0.8 s |
| `+test=random +seed=1` | random sets over all 20 banks, so that maps of different stripes overlap, random malformed packets and clears, random stalls, gaps and backpressure | 19,150 | 1.6 s |
| `+test=random +seed=2` | the same with another seed | 24,642 | 2.3 s |
| `+test=review` | the six cases of the plan's second review, one stripe's own slots on one bank, a cut frame's last write, the grant turns of two stripes at one bank, a frame released with its writes queued and the grant turns of stripes 1 and 3 at bank 2 (section below) | 134,240 | 10.7 s |

The overlap row's cycles and time are from `+test=overlap` with the short line patches on release 1.6's sources, in the simulator of `tools/sim.mk` at 3 threads and seed 1, with the kit's cell models without path delays. The time is the wall time of four runs, build included, on a loaded machine. Without the short line part the same command gives 40,297 cycles in 3.1 to 3.5 s. In the sign-off bench check of the top's whole run in run record 023 (run 64), the overlap run with the short line part took 4.7 s of Verilator wall time and the twelve runs 24.5 s together (22.3 s in the partition's run), within the 40 seconds of the design description.

In the sign-off bench check (`signoff run signoff/lbp_top.toml --only design,bench -j 3`), which runs three at a time, the wall times of the twelve runs added up to 23.5 seconds and the longest, the review run, took 7.8 seconds. With review part 8 (commit a49964e), `signoff run signoff/lbp_top.toml --only bench -j 3 --out build/top_bench` passes with 15 of 15 items in 69 seconds, the twelve runs add up to 24.3 seconds and the review run takes 9.1 seconds, both within the 40 seconds of the design description. With review part 9 (commit 7bfa2d2), the same command passes with 15 of 15 items in 86 seconds, the twelve runs add up to 29.9 seconds and the review run takes 10.7 seconds. With review part 10 (commit d3f755d), `signoff run signoff/lbp_top.toml --only bench,mutants -j 3 --out build/top_mutants` passes the bench with 15 of 15 items, the twelve runs add up to 25.8 seconds and the review run takes 10.1 seconds. With both parts (commit 222c34b), `signoff run signoff/lbp_top.toml --only bench,mutants -j 3 --out build/top_mutants` passes the bench with 15 of 15 items, the twelve runs add up to 31.6 seconds and the review run takes 13.3 seconds, while a layout sign-off of the top shared the machine. The same check of the partition (`--out build/stripe_bench`) passes with 15 of 15 items in 76 seconds. With review part 11, `signoff run signoff/lbp_top.toml --only design,bench -j 3` passes with 14 of 14 and 15 of 15 items in 71 seconds, the twelve runs add up to 25.7 seconds and the review run takes 10.7 seconds, and the same check of the partition passes in 70 seconds. The review row of the table above is from that run. The gate-level check of the top (`--only gatesim -j 4`) with part 11 passes 24 of 24 items in 148 s.

## Random frames

The backpressure, reset and random runs send each stripe's random traffic in phases of 3,000 or 1,500 pixels, with a new random set inside every frame. About 15% of the frames inside a phase have no frame end and are cut by the next frame start. The last frame of a phase always ends with its frame end, because an open frame keeps its half banks (interface specification, section 5.3) and a stripe waiting for them could never finish. The phase count therefore adds each frame at its own width, before the width of the next set is taken.

When the count took the next frame's width, a phase could stop after a cut frame whose frame end was left clear. Three of the first 16 random seeds then hung, each on a stripe whose last frame of the first phase was still open and owned the half banks that other stripes waited for. The table below gives the cycle at which the watchdog stopped them, and the cycles after the change.

| `+test=random` | open frame | waiting stripes | before | after |
|---|---|---|---|---|
| `+seed=5` | stripe 3, width 164, 4 lines, owning bank 3 half 1 and banks 4 to 7 | 0, 1 and 2 | hang, 13,232 | pass, 22,100 |
| `+seed=9` | stripe 0, width 148, 6 lines, owning bank 13, bank 14 half 0 and bank 16 half 1 | 1 and 3 | hang, 14,426 | pass, 29,596 |
| `+seed=15` | stripe 2, width 40, 7 lines, owning bank 10 half 0 | 1 | hang, 12,441 | pass, 24,442 |

The table's cycles were taken on the RTL of that time. On the RTL of commit 50a9959 with ccf88fc, random seeds 1 to 16 and backpressure seeds 1 to 8 pass (15,494 to 37,222 and 15,285 to 33,811 cycles). The phases now stop at their pixel count, where some ran past it before, so several runs are shorter. The first part of the backpressure run takes 8,833 cycles, against 14,178 for the same setting before.

## Review run

`+test=review` holds the six cases of the plan's second review, a seventh part on one stripe's own slots sharing a bank, an eighth on the last write of a cut frame, a ninth on the grant turns of two stripes at one bank, a tenth on a frame released while its writes are queued and an eleventh on the grant turns of stripes 1 and 3 at bank 2, run in order with a reset between them. `+part=N` runs part N alone, and an unknown part fails the run. All ten parts pass on the RTL of commit 50a9959, as it stands with the scan change of ccf88fc on top, and all eleven on the RTL with the bank tiers. The times below are of one part at a time, run alone. Rows 7 and 8 are from the bench of commit a49964e, row 9 from that of commit 7bfa2d2, row 10 from that of commit d3f755d, row 11 from the bench that adds it on the RTL with the bank tiers, while the mutant check of the top shared the machine, and the last row from the sign-off bench check with part 11.

| part | checks | cycles | time |
|---|---|---|---|
| `+part=1` | Stripes 0 and 1 at width 1,024 and kernel 5 on the same whole banks 0 to 4. Stripe 1 claims in line 2 of stripe 0's frame and stalls its input until stripe 0 releases, and stripe 0's next frame follows stripe 1. Every pixel of the three frames must be right. Stripes 2 and 3 run back-to-back frames on private banks with outputs ready and sources always valid, among them a frame cut by the next frame start and width and kernel changes between frames. `in<s>_ready` must never be low while their beat is offered (15,179 and 16,683 cycles watched), and every latency must be 12 | 20,601 | 1.9 s |
| `+part=2` | Width 64, kernel 3. Line 0 of a frame ends with a line start at column 40, followed by a malformed packet, a new set and the next frame. Then a frame without frame end, cut by the next frame start, and a frame with a 20-pixel line cut by the next frame start. The port must not hang, `config_error` must follow the packets, and the frames after the short lines must be right. Stripe 1 claims the short-line frame's half banks during that frame and must deliver before stripe 0's next frame. Stripe 3 waits for the half banks of a frame that stripe 2 cuts | 2,901 | 0.3 s |
| `+part=3` | A reset in line 4 of a frame on every stripe. The source then sends 100 pixels, one line, packets, two more lines ending in a frame end and a stray line start, all without frame start. No output may appear. Stripes 0 and 1 send a new width, kernel, coefficients and shift among those pixels, and stripe 0 a malformed packet. Stripe 2 sends width 30 and stripe 3 a map with two slots on one half bank, so the first commit after reset fails and the reset values stay active. The first frame of each stripe must be right, and `config_error` must match at the quiet points | 7,170 | 0.6 s |
| `+part=4` | Stripes 0 and 1 on the lower halves of banks 0 to 4, stripes 2 and 3 on the upper halves, stripe 2 running 512-wide frames throughout. In twelve rounds of widths 64 to 112 and kernels 3 and 5, stripe 1 claims during stripe 0's frame and stripe 0's next frame follows stripe 1. Every pixel must be right and the order must hold. The rounds aim at releases that follow a read which lost its bank while another stripe waits, which the bench does not count because it sees only the ports | 18,478 | 1.7 s |
| `+part=5` | Width 512 and kernel 3 with slots 0 and 1 both on bank 0 half 0 (C5, failing at two frame starts), every bank number from 20 to 31 in turn (C3), a kernel change from 3 to 5 with slot 3 or 4 on the storage of slots 0 to 2 in three ways (C5), and a whole and a half slot on one bank. Each failing commit must set `config_error` within 8 cycles and leave the previous set in use, with every output right | 6,110 | 0.6 s |
| `+part=6` | Width 1,024 and kernel 5 on private banks, outputs ready except stalls of 24 to 64 cycles in mid-line and of 40 cycles ten pixels before a line end, sources always valid. Every window whose newest pixel is accepted from the first cycle with `in<s>_ready` high after a stall must have latency 12, in the same line as the stall too (about 2,400 to 2,850 windows per stripe) | 12,523 | 1.1 s |
| `+part=7` | Each stripe alone on its own five banks at width 128 and kernel 5, with two of its slots on the two halves of one bank and the other three on whole banks. Twenty frames per stripe take that bank through all five banks of the group and the slot distance through 1 to 4, so that every pair of channels of one stripe meets at one bank in some line, with writes and rows of both slot parities. Sources always valid, outputs ready, a new map before every frame. Every latency must be 12 and `in<s>_ready` must never be low while a beat is offered (18,077 cycles watched per stripe) | 18,164 | 2.1 s |
| `+part=8` | Stripe 0 at width 64 and kernel 5 on the lower halves of banks 0 to 4 cuts a frame 4 to 7 pixels into line 5 by the next frame start, so that its last write is word 0 of slot 0, and moves to banks 10 to 14 for one or two frames. Stripe 2 claims the same half banks during the cut frame, and its first write is that same word. Stripe 1 reads the upper halves throughout. In 24 rounds every pixel must be right and stripe 2 must follow the cut frame (section "Mutant survivors") | 21,708 | 2.6 s |
| `+part=9` | Stripes 0 and 2 at kernel 5 send the same frames (widths 32, 64 and 128, 5 to 7 lines) from the same cycle on mirrored maps, with slot 0 or 1 on the two halves of bank 3 or 15 and the other slots on private whole banks. In line 0 or 1 the write and row 4 or row 3 of both stripes ask that bank in the same odd cycles. In each of 12 rounds both frame starts must be accepted in one cycle, at least one stripe must be held, and the two frames must begin and end their output within 6 cycles of each other (section "Grant order (mutants 14 and 94)") | 5,992 | 0.7 s |
| `+part=10` | Stripe 0 at width 32 sends a one-line frame of 16 pixels on the lower halves of banks 0 to 4 while stripe 2 (width 64, kernel 5) owns them, so its write queue is full when its claim is granted. Stripe 3 (width 32, kernel 3) reads the upper half of bank 0 in two lines of three, in the odd cycles of stripe 0's write. A one-pixel frame at kernel 3 on banks 10 to 12 follows at once, then a 5-line frame at kernel 5 that also claims stripe 3's half banks 15 and 16, and another one-pixel frame. Stripe 2's next frame of 12 lines waits for the one-line frame. In 16 rounds, with stripe 3's frames of 20 to 31 lines, every pixel must be right (section "Late write of a released frame") | 18,096 | 1.6 s |
| `+part=11` | Part 9 on stripes 1 and 3, whose writes and rows 3 and 4 take the even cycles, with slot 0 or 1 on the two halves of bank 2 and the other slots on private banks 5 to 8 and 15 to 18, at widths 32, 64 and 128. In the rounds with slot 0 the writes and rows 4 of both stripes, requesters 5, 9, 15 and 19, ask bank 2's even-cycle arbiter in the same cycles. In each of 6 rounds both frame starts must be accepted in one cycle, at least one stripe must be held, and the two frames must begin and end their output within 6 cycles of each other (section "Grant turns at bank 2 (mutant 24)") | 3,099 | 1.1 s |
| all parts | as above | 134,240 | 10.7 s |

### Ownership assertion

The bench sees only the ports, so the ownership of the half banks is checked by an RTL assertion, `owner_of_granted_half`, which stood in `lbp_bank_allocator` up to release 1.3 and stands in `lbp_bank_tier`, for each bank of the tier, in the RTL with the bank tiers. In every cycle it requires each access granted at a bank to stripe s to address a half bank that stripe s owns in that cycle. Address bit 7 names the half, so a whole slot, which owns both halves, meets the rule with either value. The rule was seen to fail on a bad input: with the assertion reading the other half of each bank, the `overlap` run stops at its first grant (bank 0, requester 0) with the assertion's error, and the sign-off bench check reports it. A netlist without the allocator's module does not carry the assertion. The bad-input run above was made on release 1.2's RTL and was not repeated on the RTL with the bank tiers. On that RTL the sign-off bench's log shows the simulator built without its assertion option, so no RTL assertion was evaluated there; a build of the same bench with assertions enabled, outside the repository, passed all twelve runs with no assertion failing, and two of the tiers' new assertions (the select of a line that was not read, the parity copies) were seen to fail on RTL copies edited to break them.

The review run's other new checks were seen to fail in a copy of the bench with forced values: `in2_ready` forced low for three cycles failed the bubble check, `in0_ready` taken from the input buffer alone (the decoder's flow control forced on) during the first stall of `+part=6` gave latency 14 after `in0_ready` rose and failed the rule, and an output pixel forced in the frame after the short line of `+part=2` failed the comparison. The guards of `+part=9` were seen to fail in such a copy as well. With stripe 2's slot one bank higher than stripe 0's, the rounds at bank 15 failed because neither stripe was held, those at bank 3 failed the skew because stripe 2 then waited for a half of stripe 0's bank 4, and with a gap of one cycle before each frame of stripe 2 every round failed because the frame starts were accepted in different cycles.

### Two slots of one stripe on one bank

Part 7 checks the fixed latency of the interface specification, section 5.2, which holds for every bank map while the stripe's banks serve no other stripe. A map may put two half slots of one stripe on the two halves of one bank (rule C5). On the RTL of commit 50a9959, in which a stripe writes in the slot parity of its rows 3 and 4, the part passes:

```
latency: 29760 windows, min 12, max 12 cycles
FIGURE cycles 18164
BENCH PASS
```

The part was written against the RTL of commit 0967e57, in which stripes 0 and 2 wrote in the parity of their rows 1 and 2. There it ended with 86 failing checks in eight frames of stripes 0 and 2, each with the two half slots in slots 3 and 4 or 4 and 0, so that in line 4 or 5 the write and row 1 used that bank in one parity. `in<s>_ready` fell with a beat offered, and the latency reached 14 cycles. Stripes 1 and 3, whose writes took the other parity, passed. Until the RTL changed, the part ran only when named with `+part=7`.

The table below gives the part on the four revisions of the crossbar's slot parity, with the same bench.

| RTL | write grants | read grants | part 7 |
|---|---|---|---|
| before the shared read lines | any cycle | any cycle | pass, latency 12 in all 29,760 windows |
| shared read lines | any cycle | rows 1 and 2 even, rows 3 and 4 odd | pass, latency 12 in all 29,760 windows |
| shared write line, 0967e57 | stripes 0 and 2 even, 1 and 3 odd | rows 1 and 2 even, rows 3 and 4 odd | fail, 86 checks, latency up to 14 |
| write in the parity of rows 3 and 4, 50a9959 | stripes 0 and 2 odd, 1 and 3 even | stripes 0 and 2: rows 1 and 2 even, rows 3 and 4 odd; stripes 1 and 3 the other way round | pass, latency 12 in all 29,760 windows |

Frames taller than 7 lines, in which more lines put two streams of one parity on the shared bank, were not run.

## Mutant survivors

Mutants run on the RTL as read by synthesis, without the RTL's assertions, so only the ports can catch them. The sign-off mutant check was run on the RTL of commit ccf88fc at both levels, one level at a time with three jobs, first with the bench of commit 8baf6d7 and then with review part 8 added (a49964e). The top was run once more with review part 9 (7bfa2d2), once with review part 10 (d3f755d), and both levels with parts 9 and 10 (222c34b), with the last command below and its partition form:

```
signoff run signoff/lbp_top.toml --only bench,mutants -j 3 --out build/top_mutants_before
signoff run signoff/stripe_pipeline.toml --only bench,mutants -j 3 --out build/stripe_mutants_before
signoff run signoff/lbp_top.toml --only bench,mutants -j 3 --out build/top_mutants_after
signoff run signoff/stripe_pipeline.toml --only bench,mutants -j 3 --out build/stripe_mutants_after
signoff run signoff/lbp_top.toml --only bench,mutants -j 3 --out build/top_mutants
```

The draw follows the RTL's text, so every run of a level on one RTL drew the same mutants. Both levels pass their bars. The table below gives the check's counts, its survivors and the wall time of each command.

| level | bench | all modules | control logic | survivors | mutant check | wall time |
|---|---|---|---|---|---|---|
| top | before part 8 | 27 of 30 caught, 1 proved equivalent, 1 set aside | 17 of 20 | 5, 11, 14, 94, 99, 106 | 894 s | 14 min 56 s |
| top | with part 8 | 27 of 30 caught, 1 proved equivalent, 1 set aside | 17 of 20 | 5, 11, 14, 94, 99, 106 | 911 s | 15 min 14 s |
| top | with part 9 | 27 of 30 caught, 1 proved equivalent, 1 set aside | 18 of 20 | 5, 11, 14, 99, 106 | 863 s | 14 min 26 s |
| partition | before part 8 | 29 of 30 caught, 1 set aside | 19 of 20 | 18, 100 | 328 s | 5 min 30 s |
| partition | with part 8 | 29 of 30 caught, 1 set aside | 19 of 20 | 18, 100 | 380 s | 6 min 24 s |
| top | with part 10 | 27 of 30 caught, 1 proved equivalent, 1 set aside | 19 of 20 | 5, 11, 14, 94 | 772 s | 12 min 54 s |
| top | with parts 9 and 10 | 27 of 30 caught, 1 proved equivalent, 1 set aside | 20 of 20 | 5, 11, 14 | 770 s | 12 min 51 s |
| partition | with parts 9 and 10 | 29 of 30 caught, 1 set aside | 19 of 20 | 18, 100 | 378 s | 6 min 20 s |
| top, bank tiers | with parts 9 and 10 | 28 of 30 caught, 3 proved equivalent, 2 set aside | 20 of 20 | 7, 24 | 802 s | not recorded |
| top, bank tiers | with part 11 | 28 of 30 caught, 3 proved equivalent, 2 set aside | 20 of 20 | 7, 24 | 545 s | 9 min 6 s |

The row with part 10 is from `signoff run signoff/lbp_top.toml --only bench,mutants -j 3 --out build/top_mutants` on the RTL of ccf88fc with the bench of commit d3f755d, which adds review part 10 alone. Mutants 99 and 106 are caught by the review run, both in part 10, whose first round fails with the output of stripe 0's 5-line frame (358 and 320 failing checks). The last two rows are from the same command at both levels (`--out build/stripe_mutants` for the partition) with the bench of commit 222c34b, which holds parts 9 and 10, run side by side. Mutants 94, 99 and 106 are caught by the review run, and the top's three survivors are the three that `tap`, `reset_grant` and `odd_turn` prove to change no port (section "Proofs"). The partition's figures did not move.

The mutant check of the whole sign-off runs in `make signoff` on a clean checkout of commit d52bb41 (run record 010), and again on commit 6d1597a (run record 012), with review part 8 in the bench, gave the same survivors at both levels, in 799 s at the top and 526 s in the partition the first time and 876 s and 570 s the second. With parts 9 and 10, the same check in `make signoff` on a clean checkout of commit 6a1b4de (run record 014) left survivors 5, 11 and 14 at the top and 18 and 100 in the partition, in 685 s and 549 s.

The row of the bank tiers is from the RTL that moves the arbiters, selects and read selects into the tiers (plan, section 8), before its commit, with the bench of release 1.2, which is locked for that change. It was run as `signoff run signoff/lbp_top.toml --only bench,coverage,mutants -j 3`, with its output folder outside the checkout. The bench check passed 15 of 15 items in 145 s, coverage 3 of 3 in 193 s and the mutant check 2 of 2 in 802 s. The new RTL changes the text that the draw follows, so the draw differs from release 1.2's. Release 1.2's survivor 5 is drawn again as 7, mutants 11 and 14 of release 1.2 are no longer drawn, and 24 is new. Mutants 16 and 23 were set aside by the check's rule and redrawn. The check's lines for this run are given below.

```
note: all: set aside by rule, without proof, and redrawn: 16, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
note: survivor 7 (all): rtl/stripe_config.sv:333: 'shadow_kernel == 3'd5' stuck at 1, in the logic of u_stripe0.u_config.remapped
note: survivor 24 (all): rtl/lbp_round_robin.sv:35: u_tier0.g_bank[2].u_even_arbiter.priority_mask[19] inverted in 'request & priority_mask', in the logic of u_tier0.g_bank[2].u_even_arbiter.masked_request (Yosys's $and, pin B, bit 19 of 20)
```

The check's own lines for the survivors, from the run before part 8, are given below. The partition's mutant 18 names `row_active[3]`, but the mutated compare in the check's netlist is `kernel > 1`, so the check counts the unpacked array from its other end and the mutant is `row_active[0]`, row 1.

```
note: survivor 5 (all): rtl/stripe_config.sv:333: 'shadow_kernel == 3'd5' stuck at 1, in the logic of u_stripe0.u_config.remapped
note: survivor 11 (all): rtl/lbp_read_crossbar.sv:72: u_read_crossbar.channel_accessing is never reset
note: survivor 14 (all): rtl/lbp_round_robin.sv:43: u_allocator.g_bank[3].u_odd_arbiter.priority_mask[0] inverted (Yosys's $aldff, pin Q, bit 0 of 20)
note: survivor 94 (control): rtl/lbp_round_robin.sv:47: '|request' inverted as the condition of 'priority_mask <= masked_any ? masked_below : request_below;', in the logic of u_allocator.g_bank[15].u_odd_arbiter.priority_mask
note: survivor 99 (control): rtl/stripe_write_queue.sv:176: 'tag_pending[0] || (entry_valid[n] && !entry[n][ENTRY_WIDTH-1])' stuck at 0, in the logic of u_stripe0.u_window.u_write_queue.tag_pending
note: survivor 106 (control): rtl/stripe_write_queue.sv:173: '!request_tag' inverted, in the logic of u_stripe0.u_window.u_write_queue.tag_pending
note: survivor 18 (all): rtl/window_builder.sv:113: u_window.row_active[3] stuck at 1 in '!row_active[r]', in the logic of u_window.row_ready
note: survivor 100 (control): rtl/window_builder.sv:188: u_window.next_output_column is never reset
```

The check's own proof, which starts from all zeros and not from a reset, did not prove any of them. Five of them are proved below to change no port, mutant 14 among them (section "Grant order (mutants 14 and 94)"). Review part 9 catches mutant 94 and review part 10 catches mutants 99 and 106. The outcome of each is given in the table below. With the bank tiers, `tap` covers survivor 7, and `reset_grant` and `odd_turn` prove the changes of release 1.2's mutants 11 and 14 on the tiers' registers, although the check no longer draws them. Survivor 24 changes the ports and has no proof. The rows of the bank tiers are at the end of the table below.

| level | mutant | effect | outcome |
|---|---|---|---|
| top | 5 | Tap of window row 3, column 2 takes C[1][2] at a 3x3 commit, where it should be 0 | proved, `tap` |
| top | 11 | The first select register of the read crossbar keeps its value through a reset | proved under the reset rule, `reset_grant` |
| top | 14 | Bit 0 of bank 3's odd-cycle mask register is read and held inverted, so it toggles in every cycle without a request | proved under the reset rule, `odd_turn` |
| top | 94 | Bank 15's odd-cycle arbiter grants by fixed priority | caught by review part 9 |
| top | 99 | Stripe 0 may release a tag-0 frame while its write in the request register or entry 0 waits | caught, review part 10 |
| top | 106 | As 99, for the request register alone | caught, review part 10 |
| partition | 18 | Row 1 counts as ready only when its word is present, whatever the kernel | proved, `row_ready` |
| partition | 100 | `next_output_column` keeps its value through a reset | proved, `needs_output` |
| top, bank tiers | 7 | As 5 | proved, `tap` |
| top, bank tiers | 24 | Requester 19 (stripe 3, row 4) loses its turn at bank 2's even-cycle arbiter to any lower requester, and takes the first turn after its own grant or a reset | changes grants and handshake cycles, not the ports' rules; review part 11 reaches it and the arbiter check outside the sign-off bench fails on it, listed as a miss (section "Grant turns at bank 2 (mutant 24)") |

### Proofs

`make formal-mutants` runs `tests/formal/prove_mutants.sh`, five SymbiYosys proofs with ABC's PDR engine. Each harness builds the value that one mutant changes beside the RTL, with the mutant's loads, and asserts that it equals the RTL's value wherever the design reads it, in every cycle. A mutant whose only change agrees in every reachable state changes no port. The partition proofs leave every input of `stripe_pipeline` free, with `scan_en` and `test_mode` low as in operation (interface specification, section 7), and start from a reset that covers two rising edges. The top proofs leave every stream input free and applies the reset rule of section 6: `rst_n` starts low and, each time it falls, stays low for at least two rising edges of `clk`. The clocks are modelled with `multiclock on`. The kit's latch clock gate is replaced by a register on the proof's global clock, which at a rising edge holds the enable of the low phase before it, as the latch does. The banks are cut free, so any read data is possible. The results of `make formal-mutants` on commit ce55919 are given below, with those of `tests/formal/prove_mutants.sh odd_turn` and `tests/formal/prove_mutants_bad.sh odd_turn` on the commit that adds that proof. The whole target took 3 min 17 s, and `make formal-mutants-bad` 2 min 59 s, before `odd_turn` was added. With the bank tiers, before their commit, `reset_grant` compares the `channel_accessing` register of each tier (`u_tier0` to `u_tier2`) with a copy without reset loaded from that tier's `channel_granted`, and `odd_turn` reads `u_tier0.g_bank[3].u_odd_arbiter`, whose mask register shares the internal reset with the slot parity register of `u_tier0`. On that RTL `make formal-mutants` passed all five proofs in 5 min 8 s, and `make formal-mutants-bad` found a counterexample in all five cases in 5 min 59 s, both beside simulations on the same machine. The last column of each table below is from these runs.

| proof | mutant | asserted | result, release 1.2 | result, bank tiers |
|---|---|---|---|---|
| `tap` | top 5, drawn as 7 with the bank tiers | whenever `window_valid` is high, the tap register equals the mutant's or `window[3][2]` is 0, since the product register loads only with `window_valid` | pass, 111 s | pass, 85 s |
| `row_ready` | partition 18 | `row_ready[0]` equals `row_present[0]`, because every committed kernel is 3 or 5 | pass, 6 s | pass, 8 s |
| `needs_output` | partition 100 | `needs_output` equals the mutant's, whose flag has no reset, since `line_output` is set only by a load that also loads the flag | pass, 5 s | pass, 6 s |
| `reset_grant` | top 11 of release 1.2 | after the internal reset, `channel_accessing` equals a copy without reset, in every tier with the bank tiers, because no bank grant is given while the internal reset is low | pass, 70 s | pass, 101 s |
| `odd_turn` | top 14 of release 1.2 | in every cycle in which a requester asks bank 3's odd-cycle arbiter, its mask equals the mutant's inverted output, because the arbiter is asked only in odd cycles and the mask register and `slot_odd` share the internal reset | pass, 91 s | pass, 103 s |

`make formal-mutants-bad` runs each proof on a copy of the RTL edited by the sed script in `tests/cases/formal_bad`, which lets the mutant's change reach a register that the design reads. It uses a bounded search of 160 steps, because PDR found the counterexample of the `tap` case once in 2 minutes and once not within 12 minutes. Every case fails with a counterexample, as the table below gives.

| proof | edit | counterexample, release 1.2 | counterexample, bank tiers |
|---|---|---|---|
| `tap` | rows 3 and 4 of the window keep their row buffer's word at kernel 3 | step 53 | step 53, 29 s |
| `row_ready` | a commit takes kernels 1, 2, 3 and 5 | step 9 | step 9, 7 s |
| `needs_output` | the reset leaves `in_frame`, `next_in_width` and `line_output` set | step 0 | step 0, 8 s |
| `reset_grant` | a row request is valid during reset | step 7 | step 7, 126 s |
| `odd_turn` | the slot parity register resets to the odd parity, in every tier with the bank tiers | step 31 | step 31, 184 s |

The proofs use a model in which every reset covers at least one rising edge, and they do not cover a reset pulse with no clock edge, which the specification does not allow. A proof covers the RTL, not a netlist. The sign-off check counted these five as survivors on release 1.2, and with the bank tiers it counts survivor 7, which `tap` covers.

### Late write of a released frame (mutants 99 and 106)

With either mutant, a frame of stripe 0 with tag 0 can be released while its last write still waits for its bank. The half bank then passes to the stripe that waits for it, and the late write is granted after that, which the RTL's assertion `owner_of_granted_half` reports (section "Ownership assertion"). A port shows it only if the new owner writes the same word before the late write is granted, so that the late write overwrites it.

Review part 8 is that case. Stripe 0 (kernel 5, width 64, lower halves of banks 0 to 4) cuts its frame 4 to 7 pixels into line 5, so its last write is word 0 of slot 0, and moves to banks 10 to 14. Stripe 2, on the same half banks, claims during that frame, so its first write after the release is that same word. Stripe 1 reads the upper halves of banks 0 to 4 with rows 1 and 2, which are granted in the same cycles as stripe 0's write. Every output of 24 rounds must be right and stripe 2 must follow stripe 0. The part passes on the RTL and with both mutants.

A copy of the bench with a monitor of the design's grants, which is not committed, ran part 8 with 400 rounds on RTL copies with each mutant made in every stripe's write queue. Stripe 0's last write was granted before the release in every round, 8 cycles before stripe 2's first write in 169 rounds, 10 in 230 and 12 in 1, so not even the assertion fired. In the first round the release was decided in cycle 379 and stripe 2's first write was granted in cycle 385. The late write asks only in odd cycles and loses such a cycle only to a requester above the last one granted in round-robin order. At one bank in one parity those are the odd-cycle channels of the other half's owner, in this case rows 1 and 2 of stripe 1. With mutant 106 the late write is already asking when the release is decided, and it would have to lose three such cycles in a row to be granted after the new owner's write. With mutant 99 the write before it can also hold it in the queue, but in the probe no write of stripe 0 was still waiting at any release. Part 8 therefore shows neither mutant.

Review part 10 releases a frame with all four of its words still owed, and it shows both mutants through the frame after next, which takes the same tag. Stripe 0's one-line frame of 16 pixels claims the lower halves of banks 0 to 4 while stripe 2 owns them, so three words wait in the queue and the last pixel waits at the input until the claim is granted. Stripe 3's rows 1 and 2 read the upper half of bank 0 in the same odd cycles, so the four writes are granted at one per four cycles. The frame end is followed at once by a one-pixel frame on free banks, which is granted within five cycles, and then by a 5-line frame that also claims stripe 3's half banks and waits for them. On the RTL, that frame may start only after the release, which waits for the last write. With the release too early, a write of the old frame that is granted after the new frame start counts as the new frame's own, so the new frame reads a word before it is written. A write that is still in an entry waits there for the new frame's claim, and then lands in the half bank that stripe 2 owns.

The monitor copy of the bench ran part 10 on the RTL and on RTL copies with each mutant in stripe 0's write queue alone. The table below gives the first round in cycles after the one-line frame's grant. The release, the frame start and, except with mutant 99, the last grant came at the same cycles in all 16 rounds.

| RTL | words owed at the release | release decided | next frame but one starts | last word granted | result |
|---|---|---|---|---|---|
| as committed | none | 18 | 19 | 16 | pass, 18,096 cycles |
| mutant 99 | 3, in the entries | 3 | 8 | 330, 3 cycles after that frame's claim is granted | fail, 445 checks, stripe 0's 5-line frame in every round and stripe 2's 12-line frame in 11 |
| mutant 106 | 1, in the request register | 14 | 15 | 16 | fail, 320 checks, stripe 0's 5-line frame in every round |

With mutant 106 the last word lost the odd cycle 14 to stripe 3's row 2 and was granted in cycle 16, one cycle after the next frame but one started. Mutant 99 was made both as a constant 0 and with only the loop's first pass stuck, so that the request register and entry 0 are left out. Both fail, with 445 and 352 checks, and both mutants pass part 8. Seeds 1 to 6 of part 10 pass on the RTL and fail with both mutants.

### Grant order (mutants 14 and 94)

Mutant 94 makes bank 15's odd-cycle arbiter grant by fixed priority, lowest requester first. Mutant 14 inverts the output of bit 0 of bank 3's odd-cycle mask register. The interface specification, section 5.2, fixes the latency only on banks that serve no other stripe, where part 7 checks it with two of a stripe's own channels meeting at one bank. A variant of part 7, not committed, with widths 32, 64, 256 and 512 and 12-line frames passed with both mutants and without a mutant, with latency 12 in every window (17,920 to 325,120 windows).

A copy of the bench that records the valid and ready of every port in every cycle, not committed, ran the twelve runs and review parts 1 to 8 on the RTL and on RTL copies with each mutant. Every port trace equalled the RTL's, although the grants at bank 15 differed in up to 72 logged cycles of a run with mutant 94. Sweeps of one stripe alone with two half slots on bank 3 or 15 (every pair of slots, widths 32 to 256, kernels 3 and 5, 1 to 6 and 16 lines) gave equal traces too. On its own banks each channel of a stripe asks once in four cycles, after the pop that frees its entry, so two channels of one parity at one bank fill that parity exactly in either order.

Pairs of stripes on the two halves of bank 15, each with one slot there (eight ordered pairs, slot 0, 1 or 2 against slot 0, 2 or 4, width 64, two 16-line frames), differed only for stripes 0 and 2 with the shared slot in slot 0 of both, where the requesters of one bank and parity ask for more than it carries. Stripes 0 and 2 take the same parities, so with the same frames from the same cycle and one slot of each on the two halves of bank 3 or 15, the write and the row that reads the line being written (row 4 for slot 0, row 3 for slot 1) of both stripes ask in the same odd cycles. That is four streams of one word in four cycles on one access in two cycles, so both stripes are held. Round robin grants the two writes in turn (section "Readings of the specification"), so one stripe's input can lead the other's by at most one word of 4 pixels and one slot of 2 cycles. Review part 9 requires the outputs of the two frames to begin and end within those 6 cycles. With mutant 94, stripe 0 takes every odd cycle it asks for at bank 15, so it is never held and stripe 2 falls 14 to 18 cycles behind.

The table below gives part 9 alone (`+test=review +part=9`) on the RTL and on copies in which the odd arbiter of bank 3 or 15 alone is a copy of `lbp_round_robin` with a change. The skews are those of stripe 2's output after stripe 0's, in the rounds with the shared slot in slot 0 and in slot 1, and the refused beats are cycles with a beat offered and `in<s>_ready` low, in the rounds at the changed bank.

| RTL | change of the arbiter copy | result | skew at bank 3 | skew at bank 15 | refused beats, stripes 0 and 2 |
|---|---|---|---|---|---|
| commit ccf88fc | none | pass, 5,992 cycles | 6 and 0 | 6 and 0 | 10 and 16 (slot 0), 12 and 12 (slot 1) |
| mutant 94, bank 15 | `priority_mask` loaded only when no requester asks | fail, the 6 rounds at bank 15 | 6 and 0 | 18 and 14 | 0 and 18 (slot 0), 0 and 14 (slot 1) |
| mutant 14, bank 3 | bit 0 of `priority_mask` inverted where it is read and where it is held | pass | 6 and 0 | 6 and 0 | 10 and 16 (slot 0), 12 and 12 (slot 1) |
| bank 3 | bit 0 of `priority_mask` inverted for the search alone | fail, the 6 rounds at bank 3 | 18 and 14 | 6 and 0 | 0 and 18 (slot 0), 0 and 14 (slot 1) |

The first failing check with mutant 94 reads `CHECK FAIL cycle 468: review 9 round 1: stripe 2 output began 18 and ended 18 cycles after stripe 0 at bank 15, more than 6 apart`. In the sign-off mutant check with part 9 (section "Mutant survivors") mutant 94 is caught by the review run. The bound rests on the reading of round robin given below, not on the cycles of the RTL. The RTL meets it exactly in the slot 0 rounds. By the same reasoning an arbiter that passes the turn in another order, which section 5.4 allows, meets it too, but no such arbiter was run. The fixed priority gives the pair a higher rate in back-to-back frames, because the stripes fall out of step and stop meeting. In twelve 5-line frames at width 32 the copy with fixed priority took 2,062 cycles against the RTL's 2,170, so the part is not a throughput check. Starvation was not tried. A channel asks more often than once in four cycles only while it catches up, after a refill of its prefetch or a claim wait, and this reasoning was not proved.

Mutant 14 survives part 9 because it changes no grant. The check inverts the register's output, and the register's hold path reads that output too, so the stored bit inverts in every cycle without a request. The odd-cycle arbiter sees no request in any even cycle, and the register and `slot_odd` share their reset, so the stored bit always equals `slot_odd` and the bit read in every odd cycle is 0, as in the RTL. A copy with the inversion at the search alone gives stripe 0's write every odd cycle of bank 3 in which it asks, and part 9 fails it (last row of the table). The proof `odd_turn` of `make formal-mutants` (section "Proofs") shows this on the whole top under the reset rule of the interface specification, section 6, with every stream input free: whenever a requester asks bank 3's odd-cycle arbiter, the mask that the mutant reads equals the RTL's. A proof of the arbiter alone, not committed, fed requests in odd cycles only, passed in the same way, and failed at step 4 with the inversion at the search alone. The check's own proof, which starts from all zeros, did not prove it, and the check still counts mutant 14 as a survivor.

### Grant turns at bank 2 (mutant 24)

Mutant 24 inverts bit 19 of the priority mask of bank 2's even-cycle arbiter in `u_tier0` where the search reads it (`request & priority_mask`), and not where the register loads. The even side of bank 2 serves requesters 1, 2, 5, 8, 9, 11, 12, 15, 18 and 19. Bit 19 of the mask is 1 after every grant except one to requester 19, and the whole mask is 0 after that grant and after a reset. Requester 19, row 4 of stripe 3, is therefore left out of the search above the last grant and wins only when it asks alone, while after its own grant or a reset it wins over every other requester. The grants differ from the RTL's only in an even cycle in which requester 19 and another requester ask bank 2 and no other requester above the last one granted asks (after a reset or a grant to 19, none is above it).

A copy of the bench with a monitor of that arbiter and a trace of every port in every cycle (valids, readies, pixels, sync and `config_error`), not committed, ran the twelve runs on the RTL with the bank tiers and on a copy in which that arbiter alone has the mutant. In no cycle of any run did requester 19 ask bank 2 together with another requester, so the mutant changes no grant, and every port trace of the mutant equals the RTL's.

The same copy added a variant of review part 9 with stripes 1 and 3, whose writes and rows 3 and 4 take the even cycles, with slot 0 or 1 on the two halves of bank 2 and the other slots on private banks 5 to 8 and 15 to 18. With slot 0 the writes and rows 4 of both stripes (requesters 5, 9, 15 and 19) ask in the same even cycles. The RTL grants them in turn, 5, 9, 15 and 19. After the grant to 15 the mutant grants 5 again, so 5, 9 and 15 take turns while 19 waits and 5 is granted twice before 19, which the reading of round robin in section "Readings of the specification" does not allow. The first grant changed in cycle 70 of the part and the first port 17 cycles later, where `in3_ready` stayed high with the mutant and fell on the RTL. Every output value was right, and the part passed on both, as the table below gives for the rounds with slot 0. The rounds with slot 1 gave 12 and 12 refused beats and no skew on both.

| RTL | beats refused, stripes 1 and 3 | stripe 3's output against stripe 1's | cycles of the part | result |
|---|---|---|---|---|
| bank tiers | 9 and 15 (first round), 10 and 16 (others) | 6 cycles after | 5,991 | pass |
| mutant 24 | 0 and 5 or 6 (width 32), 6 and 0 (widths 64 and 128) | 5 or 6 cycles after (width 32), 6 cycles before (widths 64 and 128) | 5,931 | pass |

The mutant thus changes which stripe is held where the four streams meet, and the ports' handshake cycles, but here each stripe still leads the other by at most one word and one slot, which round robin allows. The interface specification, section 5.4, leaves the order of accesses to a shared bank free, and section 5.2 fixes the latency only on banks that serve no other stripe. No case was found in which the change breaks a rule that the ports show, and no other case was tried. A proof that the mutant changes no port would be false, so none was written.

The interface specification, section 5.4, now gives the bound that round robin guarantees: while an access waits, no other requester of its bank and slot parity is granted twice. The RTL meets it, because after a grant to requester g the mask holds exactly the requesters above g, so the next grant goes to the first requester after g in cyclic order, and while requester i asks the grants move forward and reach i before they pass it. Review part 11 is the variant above with six rounds (slot 0 and slot 1 at widths 32, 64 and 128) and the port checks of part 9, which pass with the mutant as on the RTL. The bound itself is checked at every arbiter by `lbp_grant_wait_check` in `tb/lbp_grant_wait_check.sv`, which is bound to `lbp_round_robin` and reports with `$error` when a requester is granted a second time while another waits, or when a grant does not name exactly one requester that asks. The sign-off bench check counts a `bind` as a place where the bench reaches inside the design and fails its design check on it, so the file is not in the bench lists of either level. `make grant-wait` (`tests/arbiter/run_grant_wait.sh`) builds the same testbench with the file added, in the simulator of the project's own scripts, and runs the twelve runs of the design description on the RTL: 12 passed, in 32 s. `make grant-wait-bad` runs part 11 on a copy of the RTL in which every arbiter inverts bit 19 of its mask in the search, and passes only when the check fails there, with `requester 9 granted twice while requester 19 waits` at bank 2 of `u_tier0`. Both run in CI with the RTL checks, and `make signoff` runs the first. A netlist without `lbp_round_robin`, such as the top's flat netlist, leaves nothing to bind to, and the simulator then builds and runs the bench without the check.

In a build of that testbench by the sign-off command's simulator, on the RTL with the bank tiers, all twelve runs passed with no `$error`. On a copy of the RTL in which bank 2's even-cycle arbiter of `u_tier0` alone inverts bit 19 of its mask in the search, as mutant 24 does, the other eleven runs passed and the review run stopped in part 11, 73 cycles into its first round:

```
[874669000] %Error: lbp_grant_wait_check.sv:38: Assertion failed in lbp_tb.dut.u_tier0.g_bank[2].u_even_arbiter.u_grant_wait_check.unnamedblk1.unnamedblk2: lbp_tb.dut.u_tier0.g_bank[2].u_even_arbiter.u_grant_wait_check: requester 9 granted twice while requester 19 waits
%Error: tb/lbp_grant_wait_check.sv:38: Verilog $stop
```

The sign-off mutant check simulates each mutant in one flat module, in which no `lbp_round_robin` is left, so the checker cannot act there either. With part 11 in the bench, `signoff run signoff/lbp_top.toml --only mutants -j 4` on the RTL with the bank tiers passed 2 of 2 items in 545 s, with 28 of 30 caught (3 proved equivalent, 2 set aside, 16 and 23 redrawn) and 20 of 20 in control logic, as before part 11. Survivors 7 and 24 remain, so survivor 24 stays in `signoff/pending` with its figure and cause.

### Review part 12: one-line frames at bank 2

Part 12 keeps part 11's pair of stripes 1 and 3 with slot 0 on the two halves of bank 2 and the other slots on private banks, and sends from the same cycle on both stripes a run of 4 or 12 one-line frames and then one frame of 5 to 7 lines, in six rounds at widths 32, 64 and 128. Each one-line frame writes slot 0 and its row 4 reads that line right behind the write, so requesters 5, 9, 15 and 19 meet at bank 2 in every frame. A frame keeps its half banks until all its accesses are granted, and a third frame start waits for that release (interface specification, section 5.3), so a row that waits holds its stripe's input. The full frames' outputs must begin and end within `TURN_SKEW` (6) cycles of each other, the same reading of section 5.4 as parts 9 and 11, and each round must refuse some beats at bank 2.

On the RTL every round passes with a skew of 2 cycles. On a copy with mutant 24 in bank 2's even arbiter of `u_tier0` every round fails, with skews of 50 to 198 cycles, because stripe 3 falls a frame behind for each frame in which requester 19 waits. The review run now takes 141,673 cycles (134,240 before). With part 12 in the bench, `signoff run signoff/lbp_top_meco.toml --only bench,mutants -j 4` on release 1.6's RTL passed the bench with 15 of 15 items (3.987 pixels per cycle, latency 12) and the mutant check with 29 of 30 caught (3 proved equivalent, 2 set aside, 16 and 23 redrawn) and 20 of 20 in control logic. Survivor 7 alone remains, which `tap` proves to change no port, so the pending row of survivor 24 was removed. The grant-wait check stays as the check of the bound itself at every arbiter.

## Release 1.5 rounding run

Release 1.5's testbench is the patch `eco/tb.patch` on this one, applied to a copy by `make eco-sources` with the model's patch (`eco/model.patch`). It adds `+test=rounding` in `tb/lbp_rounding_cases.sv`, which runs alone and as the first part of `+test=config_packets`, since the design description holds twelve runs at most. Each stripe runs width 32 at kernels 3 and 5 with taps on the centre column of kernel rows 0 to 2 (64, 1 and -128), so that every window's sum is set exactly by its pixels. At every shift from 1 to 15 it gives ties with q from -3 to 3 and from 4093 to 4096 where they fit, the largest tie that the taps reach, the sums one above and one below the ties at 3, 5 and 8,189 half steps, exact multiples of 2 and 6 half steps, shift 0 values up to both ends of the range, and the seven cases of the interface specification, section 3.4. Every output beat is checked against the model, the model against a rule written apart from it, and the seven cases against both columns of the specification's table.

| plusargs | checks | cycles |
|---|---|---|
| `+test=rounding` | the case set above alone | 2,716 |
| `+test=config_packets` | the case set, then the run as before | 5,089 |

The patched RTL passes all twelve runs against the patched model in the sign-off bench check of `signoff/stripe_pipeline_eco.toml` and `signoff/lbp_top_eco.toml` (run record 020). Release 1.4's RTL fails `+test=rounding` at its first tie (`make rounding-bad`, 360 failing checks), with a pixel of 1 where the model gives 0.

## Release 1.6 marker run

Release 1.6's testbench is `eco/markers_tb.patch` on release 1.5's, applied with `eco/markers_model.patch` by `make meco-sources`. It adds `+test=markers` in `tb/lbp_marker_cases.sv`, which runs alone and after the rounding cases at the start of `+test=config_packets`. At every shift from 0 to 15, on all four stripes, it gives sums whose results land on -2 to 2 and 4093 to 4096 before the clamp, their ties, one step either side of both, and the largest and smallest sums that the taps reach. The taps reach 4094 and above at shifts 0 to 6 only, and the low end at every shift. The run fails when it reaches no case in a class of result, and a tie can give neither 1 nor 4095. The rounding case table has a release 1.6 column with the sixteen cases of the interface specification, section 3.4.

| plusargs | checks | cycles |
|---|---|---|
| `+test=markers` | the marker cases alone | 5,116 |
| `+test=config_packets` | rounding and marker cases, then the run as before | 9,717 |

Release 1.6's RTL passes all twelve runs at both levels against the patched model (`--only design,bench` of `signoff/stripe_pipeline_meco.toml` and `signoff/lbp_top_meco.toml`, 15 of 15 each). Release 1.5's RTL fails `+test=markers` (`make markers-bad`, 3,422 failing checks), with a pixel of 0 where the model gives 1. On release 1.6's RTL the mutant check gave 29 of 30 in the partition (survivors 18 and 100, proved by `row_ready` and `needs_output`), the same draw as release 1.5's, and lines 100% and branches 99.6% (partition) and 98.0% (top) covered.

## Short line run

The short line run is `eco/short_line_tb.patch` on release 1.6's testbench, applied after `eco/short_line_rtl.patch` and release 1.6's patches. It adds the cases in `tb/lbp_short_line_cases.sv`, with the model unchanged. They run alone as `+test=short_line` and as the last part of `+test=overlap`, after that run's end-of-run checks and a reset, since the design description already lists the twelve runs that the sign-off bench check allows. Stripe 0 runs at width 64 on the lower halves of banks 0 to 4, with its source always valid and its output always ready. In each of 24 cases it sends a frame whose line K - 2 holds 1 to 12 pixels, at kernels 3 and 5, then a clear packet and a frame of K + 1 lines. Stripes 1, 2 and 3 in turn claim the same half banks from 8 cycles before to 40 cycles after the short line's first pixel and send a frame of K + 1 lines, which makes no bank access until the short-line frame releases. From the first beat of a case to the next frame's frame start, every beat offered to stripe 0 must be taken in its cycle, since its banks serve no other stripe and its output is ready (interface specification, sections 3.2 and 5.2). The next frame and the other stripe's frame are compared with the model, both must deliver every window, and the other stripe must end its output before stripe 0's next frame begins. In the 12 cases with a gap of 500 cycles before the next frame, the other stripe must begin its output before that frame start, which only a release at the short-line frame's end allows. A case that has not ended within its bound (the beats of both stripes, the gap and two lines per kernel row) fails with `port held`, and the run goes on after a reset.

| plusargs | checks | cycles |
|---|---|---|
| `+test=short_line` | the 24 cases above | 26,610 |
| `+test=overlap` | the overlap run's own parts, its end-of-run checks and a reset, then the 24 cases above from cycle 40,298 | 66,909 |

`tests/eco/short_line_bad.sh` runs it on the RTL with the short line patch, where it passes in 26,610 cycles, and on release 1.6's RTL, where all 24 cases fail with 48 failing checks. The six cases of 1 to 3 pixels hold the port until their bound, and the other 18 refuse 5 to 14 beats. Its first lines are given below. The script does not run `+test=overlap`. Run by hand with the same simulator command, `+test=overlap` of this bench passes on the RTL with the short line patch, and on release 1.6's RTL it passes its own parts and fails in the short line part with the same 48 failing checks in all 24 cases, the first at cycle 40,413, and ends at cycle 71,017.

```
CHECK FAIL cycle 114: short line, kernel 3, line 1 of 1 pixel: stripe 0 in_ready low with a beat offered (model frame 1 line 2 column 4)
CHECK FAIL cycle 1237: short line, kernel 3, line 1 of 1 pixel: port held, the case has not ended 1231 cycles after its first beat (stripe 0: 444 items left, frame 1 line 2 column 4, in_ready 0; stripe 1: 236 items left, 0 outputs due, in_ready 0)
```

The run took 2.0 to 2.6 s of wall time, build included, in the simulator of `tools/sim.mk` at 3 threads, and 2.3 s at one thread in a Verilator 5.046 build of the same bench. The output count, order and release checks were seen to fail in copies of the bench that are not committed: frames B of K + 2 lines failed the count, the other stripe's frame start 700 cycles later failed the order, and the short-line frame without its frame end in the gap cases, which then releases at the next frame start, failed the release check in all 12 of them. The other stripe's `in<s>_ready` and the latency of either frame are not checked, since both may wait for a half bank. Short lines at other positions than K - 2, longer than 12 pixels, at other widths or followed directly by a frame end or a frame start are not in this run. `+test=short_line` is not in the design description's list of runs, so the sign-off bench check reaches the cases only through `+test=overlap`.

## Protocol model cases

Each counterexample of the protocol models is a case of the runs below. A case passes when every output equals the reference model's output for each frame alone and the named check holds. The bench sees only the ports, so a case whose outcome is internal relies on the RTL's own assertions, which fire during every run. The ordering checks compare the last output of one frame with the first output of the frame that must follow it.

| case | run | what it checks |
|---|---|---|
| TB-1 | `overlap`, first part | Stripes 0 and 1 on the same half banks. Stripe 1 claims while stripe 0's first frame runs, and stripe 0's second frame follows with no blanking. Stripe 1's frame must deliver before stripe 0's second frame, and every pixel of both must be right. An access by the stripe that does not own the half bank fails `owner_of_granted_half` |
| TB-2 | `overlap`, TB-2 part | Stripe 0 cuts a frame one pixel after its frame start while stripe 1 holds its half banks, then moves to free half banks with a new map. Stripe 0's next frame must begin its output after stripe 1's frame has ended. Assertion `claim_valid[s] \|-> !claim_waiting[s] && !grant_waiting[s]` in `lbp_bank_allocator` (one waiting claim per stripe) and `grant_has_claim` in `window_builder` |
| TB-3 | `overlap`, TB-3 part and the cut-frame part | One-line frames back to back on all four stripes at once, each stripe on half banks of its own, so that a stripe's third frame start waits for its first release and claims and releases of different stripes fall in one cycle. Assertions `count_next != 2'd3` in `lbp_half_bank`, `claim_select[s] && !release_held[s] \|-> frame_count[s] < 2'd2` in `lbp_bank_allocator` and `frame_start_allowed` in `window_builder` |
| TB-4 | `overlap`, TB-4 part | Stripe 1 owns the half banks, stripe 0 claims 40 cycles later and stripe 3 80 cycles later. Stripe 0 must follow stripe 1 and stripe 3 must follow stripe 0. Queue depth assertion in `lbp_half_bank` |
| TB-5 | `overlap`, TB-5 part | Stripe 0 claims half banks X and Y, stripe 1 claims X and stripe 2 claims Y and X in the other slot order, in three consecutive cycles. All frames complete (the watchdog fails a deadlock) in the order 0, 1, 2 |
| TB-6 | `overlap`, TB-6 part | Stripe 0 runs three frames back to back on one set of half banks, and stripe 1 claims them two cycles after stripe 0's second frame start. Stripe 1 must follow stripe 0's second frame and precede its third. Assertions on the frame count in `lbp_half_bank` and `lbp_bank_allocator` |
| TB-7 | `workload`, `backpressure`, `overlap` | Two stripes on the two halves of one bank, starting in the same cycle (workload stripes 2 and 3) and in the cut-frame part. Every pixel must be right. Assertions `grant_only_when_requested` in `stripe_write_queue` and `row_buffer` (one grant per request) |
| TB-8 | `workload`, `overlap` | As TB-7. Row 1 reads each word of the line being written right after its write grant whenever its prefetch catches up with the writes, which happens in every frame. The pixels built from those reads must be right |
| TB-9 | `overlap`, whole-bank groups and first part | A half bank passes from a frame with its last reads in flight to a waiting stripe, in every group of five whole banks. Both stripes' pixels must be right. Assertion `return_was_requested` in `row_buffer` (no read data without a read outstanding) |
| TB-10 | `overlap`, first part and cut-frame part | A stripe's last reads compete at the bank with another stripe on the other halves, while its own next frame or a waiting stripe claims the same half banks. Every pixel must be right. A late access fails `owner_of_granted_half` once the half bank has passed to the waiting stripe. No RTL assertion covers a late access while its own stripe's next frame holds the half bank, which shows only as wrong pixels |

## Readings of the specification

The bench checks the following readings where the specification leaves room.

* A pixel inside a packet drops the packet and sets `config_error` at that pixel. The configuration beats that follow are still counted as the dropped packet's payload until its length is reached.
* After a reset no frame is open, so pixels before the first frame start are discarded.
* A frame cut by the next frame start within its first line gives no output, and the frame that cuts it is checked as usual.
* A clear packet acts at its header beat. A clear packet with a length other than 0 is malformed and sets the bit.
* Values out of range in a well-formed packet (a width, kernel or bank number) are caught by the commit rules at the next frame start, not as a malformed packet.
* Slots at the kernel size and above are ignored by the commit and claim nothing.
* Bit 6 of a whole slot is ignored.
* `config_error` at a cycle may show the value after any beat accepted 1 to 8 cycles earlier. This is checked in every cycle of the two configuration runs, which have no stalls, and at quiet points elsewhere.
* The latency is counted from the cycle in which `in<s>_valid` and `in<s>_ready` are both high to the first cycle in which `out<s>_valid` is high with the result. It must equal 12 for every window in the latency and configuration runs, and in the stall run for every window accepted more than 24 cycles after a stall ends.
* `in<s>_ready` and `out<s>_valid` must be low from the first rising edge while `rst_n` is low until the second rising edge after it rises.
* A frame with a line shorter than the width has no specified output. The model's beats for it are dropped, and an output beat is taken as that frame's while it becomes valid no later than the acceptance of the newest pixel of the next window that the model expects. Everything else is compared, including the next frame.
* The pixels that follow a mid-frame reset belong to no open frame and are discarded, as after any reset, while the packets among them are decoded as usual.
* After an output stall the input queue has drained when `in<s>_ready` is high again, so every window whose newest pixel is accepted from that cycle on has latency 12 (review run only; the stall run keeps its 24-cycle rule).
* With private banks, outputs ready and a source that is always valid, `in<s>_ready` is never low while a beat is offered, from the first accepted beat on, across frame starts, cut frames and packets between frames.
* Two half slots of one stripe on the two halves of one bank are not a bank shared with another stripe, so the fixed latency and the no-bubble rule hold for such a map (review part 7). The plan's section 3.3 gives the limit behind this, one access per parity of a bank in two cycles, which two streams of one parity meet exactly. The interface specification, section 5.2, does not name such a map.
* Accesses of several stripes to one bank are granted one per cycle, round robin among the requesters of that cycle's slot parity, in a free order (interface specification, section 5.4). The slot parity and the grant order are not visible at the ports, so the bench checks neither. It checks their effect: every output value, and, on banks that serve no other stripe, the fixed latency and the absence of bubbles, with a stripe's own two slots on one bank included (part 7). Starvation would show only as the watchdog's failure.
* Round robin bounds the turns (interface specification, section 5.4). A requester that asks is granted before any other requester of its bank and parity is granted a second time, whatever the order. Two stripes that send the same frames from the same cycle on mirrored maps are then granted in turn where they meet, and neither stripe's input can lead the other's by more than one word and one slot of the parity, 6 cycles (review part 9).
