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
| `+test=overlap` | two and three stripes on the same half banks with back-to-back frames and no blanking, a re-claim by the owner while another stripe waits, a new map committed while the previous frame still runs, one-line frames queueing behind a long frame. The stripe that waited must deliver its frame before the owner's next frame. Then all four stripes on one group of five whole banks at a time, for every group, with two frames each: every half bank queues three stripes behind its owner, every row stream meets every bank of the group, and no stripe's second frame may deliver before another stripe's first frame. Last, frames cut one or two pixels after their frame start by the next frame start, on four stripes sharing banks 0 to 4 by halves, so that frame starts follow each other within a claim's wait. Then the protocol model cases TB-2 to TB-6 (section below) | 40,297 | 3.3 s |
| `+test=backpressure` | random `out<s>_ready` and input gaps of up to 3 cycles on private and half-shared banks, random sets every frame. Then, after the end-of-run checks and a reset, the same with random maps and input gaps of up to 8 cycles, drawn from the generators of the next seed (part 2 starts at cycle 8,834) | 24,223 | 2.5 s |
| `+test=reset +seed=1` | a 2-cycle first reset with a frame start offered through it, a full frame at the reset values, four resets in mid-traffic (mid-frame, right after a frame start, with outputs held back and a malformed packet in flight, right after a configuration beat), beats held through a reset or first offered in the cycle after `rst_n` rises, stray pixels before the next frame start | 13,841 | 1.1 s |
| `+test=reset +seed=2` | the same with a 5-cycle first reset, withdrawn beats during it and the reset cases in another order | 9,996 | 0.8 s |
| `+test=random +seed=1` | random sets over all 20 banks, so that maps of different stripes overlap, random malformed packets and clears, random stalls, gaps and backpressure | 19,150 | 1.6 s |
| `+test=random +seed=2` | the same with another seed | 24,642 | 2.3 s |
| `+test=review` | the six cases of the plan's second review and one stripe's own slots on one bank (section below) | 85,575 | 7.8 s |

In the sign-off bench check (`signoff run signoff/lbp_top.toml --only design,bench -j 3`), which runs three at a time, the wall times of the twelve runs add up to 23.5 seconds and the longest, the review run, takes 7.8 seconds. Both are within the 40 seconds of the design description. The bench check passes with 15 of 15 items in 78 seconds, build included.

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

`+test=review` holds the six cases of the plan's second review and a seventh part on one stripe's own slots sharing a bank, run in order with a reset between them. `+part=N` runs part N alone. All seven parts pass on the RTL of commit 50a9959, as it stands with the scan change of ccf88fc on top. The times below are of one part at a time, run alone.

| part | checks | cycles | time |
|---|---|---|---|
| `+part=1` | Stripes 0 and 1 at width 1,024 and kernel 5 on the same whole banks 0 to 4. Stripe 1 claims in line 2 of stripe 0's frame and stalls its input until stripe 0 releases, and stripe 0's next frame follows stripe 1. Every pixel of the three frames must be right. Stripes 2 and 3 run back-to-back frames on private banks with outputs ready and sources always valid, among them a frame cut by the next frame start and width and kernel changes between frames. `in<s>_ready` must never be low while their beat is offered (15,179 and 16,683 cycles watched), and every latency must be 12 | 20,601 | 1.9 s |
| `+part=2` | Width 64, kernel 3. Line 0 of a frame ends with a line start at column 40, followed by a malformed packet, a new set and the next frame. Then a frame without frame end, cut by the next frame start, and a frame with a 20-pixel line cut by the next frame start. The port must not hang, `config_error` must follow the packets, and the frames after the short lines must be right. Stripe 1 claims the short-line frame's half banks during that frame and must deliver before stripe 0's next frame. Stripe 3 waits for the half banks of a frame that stripe 2 cuts | 2,901 | 0.3 s |
| `+part=3` | A reset in line 4 of a frame on every stripe. The source then sends 100 pixels, one line, packets, two more lines ending in a frame end and a stray line start, all without frame start. No output may appear. Stripes 0 and 1 send a new width, kernel, coefficients and shift among those pixels, and stripe 0 a malformed packet. Stripe 2 sends width 30 and stripe 3 a map with two slots on one half bank, so the first commit after reset fails and the reset values stay active. The first frame of each stripe must be right, and `config_error` must match at the quiet points | 7,170 | 0.6 s |
| `+part=4` | Stripes 0 and 1 on the lower halves of banks 0 to 4, stripes 2 and 3 on the upper halves, stripe 2 running 512-wide frames throughout. In twelve rounds of widths 64 to 112 and kernels 3 and 5, stripe 1 claims during stripe 0's frame and stripe 0's next frame follows stripe 1. Every pixel must be right and the order must hold. The rounds aim at releases that follow a read which lost its bank while another stripe waits, which the bench does not count because it sees only the ports | 18,478 | 1.7 s |
| `+part=5` | Width 512 and kernel 3 with slots 0 and 1 both on bank 0 half 0 (C5, failing at two frame starts), every bank number from 20 to 31 in turn (C3), a kernel change from 3 to 5 with slot 3 or 4 on the storage of slots 0 to 2 in three ways (C5), and a whole and a half slot on one bank. Each failing commit must set `config_error` within 8 cycles and leave the previous set in use, with every output right | 6,110 | 0.6 s |
| `+part=6` | Width 1,024 and kernel 5 on private banks, outputs ready except stalls of 24 to 64 cycles in mid-line and of 40 cycles ten pixels before a line end, sources always valid. Every window whose newest pixel is accepted from the first cycle with `in<s>_ready` high after a stall must have latency 12, in the same line as the stall too (about 2,400 to 2,850 windows per stripe) | 12,523 | 1.1 s |
| `+part=7` | Each stripe alone on its own five banks at width 128 and kernel 5, with two of its slots on the two halves of one bank and the other three on whole banks. Twenty frames per stripe take that bank through all five banks of the group and the slot distance through 1 to 4, so that every pair of channels of one stripe meets at one bank in some line, with writes and rows of both slot parities. Sources always valid, outputs ready, a new map before every frame. Every latency must be 12 and `in<s>_ready` must never be low while a beat is offered (18,077 cycles watched per stripe) | 18,164 | 2.1 s |
| all parts | as above | 85,575 | 7.9 s |

### Ownership assertion

The bench sees only the ports, so the ownership of the half banks is checked by an RTL assertion of `lbp_bank_allocator`, `owner_of_granted_half`, which fires in every run. In every cycle it requires each access granted at a bank to stripe s to address a half bank that stripe s owns in that cycle. Address bit 7 names the half, so a whole slot, which owns both halves, meets the rule with either value. The rule was seen to fail on a bad input: with the assertion reading the other half of each bank, the `overlap` run stops at its first grant (bank 0, requester 0) with the assertion's error, and the sign-off bench check reports it. A netlist without the allocator's module does not carry the assertion.

The review run's other new checks were seen to fail in a copy of the bench with forced values: `in2_ready` forced low for three cycles failed the bubble check, `in0_ready` taken from the input buffer alone (the decoder's flow control forced on) during the first stall of `+part=6` gave latency 14 after `in0_ready` rose and failed the rule, and an output pixel forced in the frame after the short line of `+part=2` failed the comparison.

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

The sign-off mutant check (`signoff run signoff/lbp_top.toml --only bench,mutants -j 3`) catches 27 of 30 mutants over all modules (one more proved equivalent and one set aside) and 17 of 20 in control logic, with the same six survivors before and after part 7 was added, since the twelve sign-off runs did not change (bench check 15 of 15 items, mutant check 877 s at three jobs). These figures and the reasons below were taken on the RTL of commit 0967e57, and the mutant check has not been run since the write parities changed. Mutants run on the RTL as read by synthesis, without the RTL's assertions, so only the ports can catch them. The six survivors are listed below with the reason why no port test catches each.

| mutant | change | reason |
|---|---|---|
| 5 | `shadow_kernel == 3'd5` stuck at 1 for one tap of `g_outer` in `u_stripe0.u_config.remapped` | For kernel 3 the tap loads a coefficient where it should load zero. Only a tap of window row 3 or 4 can survive, since the window builder holds those rows at zero for kernel 3 (`row_active`), so the product is zero for every input. A tap of rows 0 to 2 in columns 3 or 4 would meet live pixels and is caught by the random coefficient sets of the kernel-3 frames |
| 11 | `u_read_crossbar.channel_accessing` never reset | The register loads `channel_granted` at every edge, and no grant is given while the internal reset is low. A reset of at least 2 cycles with the clock running (interface specification, section 6) therefore clears it at its first edge, and with `test_mode` low the synchronizer stretches even a shorter `rst_n` pulse over two edges. Only a reset with no clock edge, which the specification does not allow, could show it |
| 14 | `priority_mask[0]` of `u_allocator.g_bank[3].u_odd_arbiter` inverted | On the RTL of 0967e57, requester 0 is the write of stripe 0, which is granted only in even cycles, so the odd arbiter never sees its request and bit 0 of the mask gates nothing. No input could show it there. Since commit 50a9959 that write is granted in odd cycles, so this reason no longer holds, and the mutant is open until the mutant check runs again |
| 94 | priority of `u_allocator.g_bank[15].u_odd_arbiter` updated only when idle | The arbiter becomes a fixed-priority one. The interface specification, section 5.4, gives accesses of several stripes to one bank as "one access per cycle, round robin among the requesters of that cycle's slot parity; order free", and "Where the order is free, it does not change any output value". The order is therefore not checkable at the ports. Fixed priority could only show as starvation, which needs the requesters of one parity at one bank to ask for more than every cycle of that parity for a long time. A bank carries at most two slots, each used by one channel at a time at one word in four cycles, so the demand falls back as soon as a stripe stalls, and no legal map starves a requester. Part 7 meets two channels of one parity at one bank in some line of every frame and gave the same result with and without the mutant on the RTL of 0967e57 |
| 99 | the term of entry 0 in `tag_pending[0]` stuck at 0 in `u_stripe0`'s write queue | A frame of tag 0 may be released while its write in the request register or entry 0 is still waiting for its bank. The write is then granted after the half bank has passed on. It changes a port only if the next owner writes the same word first, which needs the late write to lose its bank to that owner's first write. No such order was found |
| 106 | `!request_tag` inverted in `tag_pending[0]` of `u_stripe0`'s write queue | As mutant 99, for the write in the request register alone |

For mutants 99 and 106 the late grant was seen in copies of the RTL with the change made in every stripe's write queue and the assertions kept, run on with the assertion failures counted. With the change of mutant 99, `owner_of_granted_half` fails for requester 0 (stripe 0's write) twice in the `overlap` run and once in a trial part of 24 rounds, each a stripe-0 frame cut 1 to 8 pixels into a line, whose last write is word 0 of the slot that a waiting stripe 2 writes first, with stripe 1's reads on the other halves. With the change of mutant 106 it fails only for requester 10 (stripe 2's write) in the `overlap` run. Every output stays right in these runs. On the mutated RTL of the sign-off check, the trial part and a second one of 40 rounds with cuts of 1 to 4 pixels and shifted starts passed, the second in 30,919 cycles with mutant 99, mutant 106 and no mutant alike, so neither was kept. The assertion, which sign-off leaves out of mutant runs, remains the only check that catches these two.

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
