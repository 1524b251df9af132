Retransmission model
--------------------

The go-back-N rules above are checked in two Murphi models under ``model/``, run with Rumur. The message model holds the sender, both links and a FARM-1 receiver, and it checks the rules. The pipeline model follows the store cycle by cycle, and it checks the macros, slots and delay register. ``make model`` generates each verifier, compiles it with ``-O2 -mcx16`` and runs it. It fails on any failed property, on a run over five minutes and on any expected failure that does not appear.

Message model
~~~~~~~~~~~~~

``model/gbn_messages.m`` runs at modulus M = 4 and window W = 2. One rule is one frame slot, in which the sender sends a replay, a new VC 0 frame or something else, in the priority order of the scheduler. Whether VC 0 has data is left free, and other VCs and idle frames are one outcome.

- The downlink and the return link each hold two messages. They lose any message and never reorder. A message offered to a full link is lost.
- The receiver is FARM-1 with a positive and a negative window of W frames each. It accepts N(S) = V(R), sets its retransmit flag for a frame ahead of V(R) and drops a frame behind it. Wait is set and cleared freely. While wait is set, the frame N(S) = V(R) is discarded and the retransmit flag is set. A CLCW (V(R), retransmit, lockout, wait) can be sent at any time.
- The timeout counts frame slots without a VC 0 frame while frames are outstanding, at T = 2. When the count reaches T and no replay is running, a replay from V(A) starts and goes in the next slot. A VC 0 frame or a move of V(A) restarts the count.
- Each frame carries its number over two laps of the sequence space (0 to 2M-1) as its payload. The protocol only ever uses it modulo M, and the checks use all of it, so that a frame is never mistaken for the one M frames earlier.
- A report that the sender can't accept and a frame outside the receiver's window are error rules, not silent drops.

The checks are:

- Ownership. A new frame is only written into a free slot, and every unacknowledged frame is in its slot.
- Data and order. The receiver accepts only the frame whose number equals V(R), so it takes 0, 1, 2 and so on with nothing missed or repeated. A replay only sends an unacknowledged frame, read from a slot that holds it.
- Window. Every frame reaches the receiver no more than W-1 ahead of V(R) and no more than W behind it, and the receiver never locks out. V(A) never passes V(R), and V(R) never passes V(S).
- Progress. There is no deadlock, and from every reachable state a state is reachable in which the receiver can take its next frame in sequence.

At M = 4 the receiver's window of 2W frames is the whole sequence space, so its lockout branch can't fire. The window is therefore also checked on the unwrapped frame numbers, and a run at M = 8 exercises the lockout branch.

Pipeline model
~~~~~~~~~~~~~~

``model/gbn_pipeline.m`` takes one rule per core edge. Edge 0 is the edge at which a strobe is sampled.

- Strobes come F cycles apart or more, and a sooner strobe is ignored, so it is left out. The strobe takes the scheduler choice registered from the state before that edge, and the frame controller latches it at edge 1.
- A new VC 0 frame writes store word k at edge 8 + k, and a replay reads store word k at edge 5 + k. Word k is stored in macro k mod 2 at row ``slot*F/2 + k/2``, with slot = N(S) mod W.
- When a write would meet a read on one macro, that write and every later write of the frame pass through the one-word delay register.
- A CLCW can take effect at any edge. A CLCW sampled at the edge at which a strobe is sampled is processed before that strobe's frame is latched, and one sampled at the next edge is processed after the latch. The latched replay steps the pointer only if the pointer still names that frame's slot.
- Reports are free. Any N(R) from V(A) to V(S) may come, with or without the retransmit flag. That takes in the timeout's replay from V(A). Lockout, wait and other VCs show only as a strobe whose choice is not VC 0.

The checks are that no macro is read and written in one cycle, and that every replay read returns the word written at that row for that frame and word. A slot is never rewritten while its frame is unacknowledged or while a replay of it is in flight, and the delay register never has to hold two words.

We use F = 4, the smallest frame at which requests still collide as they do at 128 words. F must be even for the parity split. It must also exceed the three edges between a replay read and the matching write. Otherwise a replay pulled F cycles behind the frame it replays would read words before they are written, which can't happen at 128. At F = 4 a replay pulled F + 1 behind a new frame still meets its last writes on one macro. A second run takes the full frame, F = 128, with W = 8 and M = 16.

Results
~~~~~~~

The figures come from ``make model``. Passing runs search on four threads. Runs that must fail search on one, so that they stop at the same first error every time. Times are those of the verifier alone, and the whole target takes about two minutes with generation and compilation.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - M = 4, W = 2, links of 2, T = 2
     - 336,704
     - 1,987,600
     - 3.7 s
     - pass
   * - ``messages_link3``
     - as above, links of 3
     - 3,276,704
     - 20,258,736
     - 46.2 s
     - pass
   * - ``messages_modulus8``
     - M = 8, W = 2, links of 2, T = 2
     - 673,408
     - 3,975,200
     - 9.5 s
     - pass
   * - ``pipeline``
     - F = 4, W = 2, M = 4
     - 10,584
     - 73,463
     - 0.1 s
     - pass
   * - ``pipeline_full_frame``
     - F = 128, W = 8, M = 16
     - 832,762
     - 9,742,254
     - 17.4 s
     - pass
   * - ``rtx_all_lost_stall``
     - ``messages`` with T = 0
     - 88,256
     - 521,104
     - 3.0 s
     - fails, progress lost
   * - ``rtx_replay_after_release``
     - ``messages``, pointer moved only by a retransmit report
     - 491
     - 1,271
     - 0.0 s
     - fails, acknowledged frame replayed
   * - ``rtx_store_collision``
     - ``pipeline`` without the delay register
     - 421
     - 1,743
     - 0.0 s
     - fails, macro read and written in one cycle

Covers confirm that the passing runs reach a full store, a replay whose pointer is ahead of V(A), a duplicate W frames behind V(R), a sender held by wait, the delay register in use, and a replay pulled F, F + 1, up to F + 5 cycles behind the new frame that it replays. The last cover is the case where N(R) names the frame still being written. A cover that is never reached fails the run.

Each failing run is a bench case in ``tests/cases/``, and ``make model`` reads its settings from the case file. Eight mutants also run, each of which must fail with its own message. These are a report window with ``<`` in place of ``<=``, a receive window one frame narrower (on the unwrapped numbers at M = 4, in the FARM-1 logic at M = 8), a store allowed to overfill, replay reads at edge 2 + k and at 9 + k, a single store slot, and the last delayed word written directly.

Findings
~~~~~~~~

- The replay pointer must move on every accepted report, not only on one with the retransmit flag. A stale retransmit report can start a second replay after the first has ended, and a later clean report then acknowledges the frame that the new replay is about to send. Under the rule as first written the pointer stays behind V(A) and the frame goes out again from a released slot. The fix is that every accepted report moves the pointer to N(R) when N(R) is ahead of it, measured from V(A) before the report, and that the replay ends when the pointer reaches V(S). With this rule, a running replay's pointer always lies between V(A) and V(S) - 1. ``vcm_retransmit`` already moves the pointer this way. Case: ``tests/cases/rtx_replay_after_release.txt``.
- Without the timeout, VC 0 stops for good once a fade takes every outstanding frame of a full store. The receiver sees no later frame, so it never sets the retransmit flag. With ``RTX_TIMEOUT`` = 0 this stall is possible on any link that can lose eight frames in a row. A timeout shorter than the round trip is still safe, because the message model has no timing and lets the timeout fire before any report returns. It only costs replays. Case: ``tests/cases/rtx_all_lost_stall.txt``.
- Frames reach the receiver from W - 1 ahead of V(R) to W behind it, and both ends occur. The ground receiver's FARM-1 sliding window must therefore be at least 2W = 16 frames (8 positive, 8 negative), or a correct run can lock it out.
- No report is ever outside the acceptance window in a correct run, so ``CLCW_IGNORED`` counts only CLCWs that are not VC 0 reports, or faults. With ``<`` in place of ``<=``, the first clean report is already rejected.
- With the delay register, no macro is ever read and written in one cycle. Without it they meet at spacing F + 1 (129 in the design), the only odd spacing at which a replay's reads overlap the writes of the frame before. Case: ``tests/cases/rtx_store_collision.txt``.
- A replay of the frame still being written reads every word after its write at every spacing from F up. In the design word k is written at edge 8 + k, or 9 + k when delayed, and read at 133 + k or later.
- A CLCW that takes effect at the strobe edge or the latch edge can acknowledge the frame that the latched replay sends. That frame is sent once more, and the receiver drops it as a duplicate in its negative window. Its slot still holds it, because no new frame can be latched in between. This matches the CLCW collision rules in "Dabke-VCM interface", Collisions.

Decisions
~~~~~~~~~

- The sizes are M = 4, W = 2, links of two messages and T = 2 slots, with a second message run at links of three and at M = 8. A message run at W = 8 (M = 16) had not finished after four minutes, so the message model stays at W = 2.
- "Ahead" compares distances from V(A) modulo M, which is well defined because the pointer never leaves V(A) to V(S).
- A frame or a report offered to a full link is lost, as a real link would lose it.
- Both models treat a fill frame of VC 0 as a new frame.

Not covered
~~~~~~~~~~~

- Progress is checked as a possibility. From every state the next in-sequence frame can still be taken, but nothing bounds the time, and a run that loses every frame forever is allowed. Throughput is not checked.
- The message model has no time, so the round trip, the CLCW rate and the timeout value in frames are not related to each other.
- Neither model runs at M = 256, and the message model runs at W = 2 only. The distance rules are the same at every size.
- CLCW fields other than N(R), retransmit, lockout and wait are left out, as are CLCWs for other VCs, the ignored-report counter, resets and flushes, OCF and FECF regeneration, and SRAM timing. The store holds a frame number and word index in place of data.
- The RTL is not checked against either model. The bench cases above carry the findings over to it.
