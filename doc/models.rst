Reassembly models
=================

The order and replay rules of reassembly are checked in two Murphi models
before and beside the RTL. The message model treats every flow access as one
atomic step and explores every order in which headers, last beats, ring
results, accesses, ageing and the output can happen. The pipeline model runs
the flow-state pipeline cycle by cycle, with the flow RAM, the pick, issue,
update and write-back stages, the forwarding path and the slot tags, and
compares the RAM against a reference record that is updated atomically in
access order. The rules that both models check are described in the
reassembly section of the specification.

Running the models
------------------

You run both models from ``model/murphi`` with ``make model``. Each model is
turned into C by rumur, compiled with ``cc -O2 -mcx16 -pthread`` and run with
4 threads under a 300 s limit. A target fails on any error, on an uncovered
``cover`` property and on a time-out. The generated files and logs go to
``BUILD`` (``build/murphi`` by default). The runs are not part of CI.

==================  ======================================  ============================
target              what it runs                            deadlock check
==================  ======================================  ============================
``messages``        message model at full size              no state without a move
``messages-live``   message model with two frames a flow    every state can drain
``pipeline``        pipeline model                          slots drain within 48 cycles
``broken``          the broken variants, which must fail    as in their model
==================  ======================================  ============================

Use ``make -k broken`` to see every variant fail.

Message model
-------------

``reasm_messages.m`` holds two ports, three slots, one flow and three frames
of one or two fragments. Frame numbers run modulo 8, and frame 0 carries the
number 7, so the sequence wraps inside the run. The start access scales the
window of *Reassembly* to this space: a fragment 1 to 3 frames ahead parks,
and one 4 to 7 frames ahead is dropped. The sender keeps at most two
frames of the flow in flight and may send their fragments on either port in
any order. Each run allows one fault, chosen by the checker: a lost fragment
(also a whole frame lost from its first fragment), a copy of a fragment of
one of the two newest frames, a poisoned last beat, an abort beat at any
point after the header, or a discard run on another flow long enough to
hide a window of frames. A header that finds no free slot is a further loss
that needs no fault, and it sets the lost flag of the flow, which the next
admitted header of the flow takes to its fresh start.

The ring lookup answers every index-0 header in order, at any later time,
with the number of the fragment's frame, so that a ring of the wrong frame is
seen. Ageing may abandon the current frame at any time at which the frame is
open and its expected fragment is neither held nor arriving, so every timing
of the age limit is covered. The output takes one release at a time, checks
it and frees its slot.

The model checks these properties:

* A slot is written by at most one port, and only while it is held. A queued
  ring and a queued release always belong to a held slot.
* The data of every released slot is that of the fragment named in the
  release, and it leaves on the ring of its own frame.
* Per flow, fragments leave in order of sequence and index. After a fragment
  that is not the last, only the next index of the same frame or an error
  record may follow, so no fragment of another frame is spliced in. An error
  record follows only a frame of which something went out.
* The fragment bits of the flow record match the live tags of the current
  frame exactly, every parked tag is known to its flow, and a live tag is the
  head exactly when it holds the expected fragment.
* The newest frame of the record is at most one frame behind the current
  frame and inside the parking window, and the overrun bit is set only on a
  run with a loss, so no copy sets it.
* On a run without a fault, ageing or lost header, every frame is delivered.
* A fresh start that carries the lost flag to an open record, a fresh start
  behind the newest frame of an open record after a long discard run, and a
  record with the overrun bit set, are reached (cover properties).
* No state is left without a move except the quiet link at the end
  (``messages``), and from every state all slots can drain
  (``messages-live``).

A message that a state does not expect is an assertion: the end of a
fragment in a slot the port does not own, a ring for a free slot or for a
slot that is not waiting for one, and the release of a fragment that is not
the expected one.

Pipeline model
--------------

``reasm_pipeline.m`` holds three slots, two flows and four fragments: flow 0
sends a two-fragment frame and then a one-fragment frame, flow 1 sends one
one-fragment frame. Headers are at least 4 cycles apart, at most two
fragments are in flight, a last beat comes at least 3 cycles after its
header, an abort may come from the cycle after the header, and a ring comes
from the second cycle after its header on. The model has the single-port
flow RAM with its output register, the pick one cycle ahead of the issue,
the issue that reads the RAM, the update stage with the forwarding
multiplexer, the write-back register that writes the RAM in the next cycle,
and the tag command that is applied in the same cycle as the write. Ageing
takes an idle issue cycle for the two flows in turn, and its limit may have
passed at any time. Sequence numbers run modulo 4.

The model checks these properties:

* The RAM port is never asked for a read and a write in one cycle.
* Every update stage sees the reference record, which is the record updated
  atomically in access order, so no update is lost and the forwarded value
  is the newest one. The RAM and the write-back register agree with the
  reference in every cycle, so no write-back is late.
* A released fragment is the expected one of its flow, and each flow has at
  most one head.
* Only one fresh start waits at a time, so starts keep the order of the
  headers.
* A picked start or release still has its slot at the issue.
* Once the link is quiet, every slot is free within 48 cycles.

The pipeline model carries the fresh-start and lost-flag bits of each
access to the update, as the RTL does, and the record carries the link loss
count from when it opened through the forwarding path. The abort beat also
stands for a discard run long enough to change that count. The cover properties show that the
model reaches the case of design review
R2 (fragment 1 starts first and is still open when fragment 0 is released),
the case of R9 (fragment 1 reads the record after fragment 0 ended but before
its ring), forwarding, a parked fragment of the next frame going live at the end of
its predecessor, and an error record.

Results
-------

The figures are from ``make model`` and ``make -k broken`` on 4 threads,
with the lost flags, the link loss count and the overrun rules of
*Reassembly*, Start access, in both models.

=================  ==========  ==========  =======
model              states      rules       time
=================  ==========  ==========  =======
messages           18,651,739  76,461,860  175 s
messages-live      255,559     894,975     6 s
pipeline           3,351,328   36,568,504  167 s
=================  ==========  ==========  =======

======================  =====================================================  ==========================
broken variant          change                                                 result
======================  =====================================================  ==========================
``broken-messages``     a dropped first fragment frees its slot before its     fails after 361 states:
                        ring arrives                                           a queued ring belongs to a
                                                                               held slot
``broken-pipeline``     forwarding compares with the oldest access in flight   fails after 1,264 states:
                        instead of the one in the update stage                 the update stage reads a
                                                                               stale record
``broken-overrun``      the frame end that ends an overrun also clears         fails after 6,644,643 states:
                        ``synced``                                             a frame starts out of order
======================  =====================================================  ==========================

What the models leave out
-------------------------

The message model has one flow, so slots are contended only by the frames of
that flow and by its copies. It has at most two fragments a frame, does not
jump more than one frame ahead, and does not count events. Its sender never
runs past the window, so the overrun bit is set only through the lost flag
or a long discard run, and a start right after a newest frame at the far end
of the window is not explored. The link loss count is one bit that a long
discard run flips, and with frame numbers modulo 8 and three frames no
fragment can be taken for one of a frame a full sequence later. The models
therefore check that the refusals after a long discard run keep order and
let every slot drain, and the ``errors`` run checks that they keep a later
frame out of the current one. Headers discarded while ENABLE is low are not modelled, since
they set the same flags as a header that finds no slot.
Its accesses are atomic, and ageing has no time. The full-size run checks for
states without a move, and the search for states that cannot drain is made
with two frames a flow, because with three it does not end in five minutes.

The pipeline model has no copies, poison or losses, and one abort at most,
which is also its only discard run.
Its flows stay inside the window. With four fragments and three slots, a
header that finds no slot is the last header of its flow, so the lost flag
never reaches a start and the overrun bit is never set. It lets
only one release or ageing access be in flight at a time, where the RTL keeps
four places in the release queue. It writes the tag of a header in the header
cycle, where the RTL writes it one cycle later together with the end of a
fragment, a ring result and a freed slot. It has no time base or count of
open frames. Neither model covers the descriptor RAM, the bank write buffer
or the output.

What had to be decided
----------------------

Fragments of later frames park. With only the current and the next frame
tracked, the message model dropped a fragment two frames ahead on a run with
no fault, because the current frame was held back at the output. A start
that finds the frame 1 to 7 ahead now parks the fragment and sets the
``parked`` bit of the record. A fragment one frame ahead also sets its bit
in the record's ``next`` field, which finds its duplicates. When the current
frame ends, by its last release or by ageing, the closing access moves
``next`` into the current bits, and the parked fragments of that next frame
go live at once. Parked fragments two to seven frames ahead are started
again. An earlier version started every parked fragment again, which gave a
fragment of the next frame a third flow RAM access. At one start every four
cycles with two frames of a flow in flight, releases then fell behind and
slots ran out (the ``stress`` run dropped 37 fragments).

Fresh starts keep the order of the headers. When starts were taken in slot
order, the first header after the flow clear could come from the second
frame, which then set the sequence and made the first frame a duplicate. A
fresh start is now picked before anything else, and the next header always
finds it gone. The first frame after the clear must still reach the block
first, so the sender is assumed to start a flow with one frame alone.

A dropped first fragment keeps its slot until its ring has arrived, which
the broken message variant shows to be needed.

An overrun ends at a frame end that leaves nothing parked, and the record
stays synced. A version that also cleared ``synced`` there, so that the
next fresh start would set the sequence anew, failed in the message model:
ageing abandoned frame 1, which waited for fragment 0, and then frame 2,
and fragment 0 of frame 1 arrived after that. It set the sequence and went
out after frame 2. The record now stays idle at the frame after the last
one it closed, where such a fragment is a duplicate.

One forwarding source is enough. With one RAM port and the write two cycles
after the read, only the access in the update stage can still have a write
pending when a read returns, so the forwarding multiplexer has two inputs
instead of the four of the architecture. The broken pipeline variant fails
on the first pair of accesses to one record.

The pick looks one cycle ahead and masks the slots in the issue, update and
write-back stages. The pipeline model first stated that only one fresh start
exists at a time, which failed: a fresh start in the write-back stage is
still new in the tags. The property is about starts that are still waiting.

A drop that a sweep kills in the cycle of its pick is still issued. Its
frame is no longer current and its tag no longer live, so the access changes
nothing, and the RTL needs no check at the issue.

The sweep at the end of a frame skips the slot being released. The first
version of the pipeline model skipped slot 0 for ageing accesses as well,
which left a fragment held for ever, and the drain check found it.

Counterexamples as bench tests
------------------------------

====================================================  ============================================================
case                                                  bench test
====================================================  ============================================================
fragment two frames ahead with the output stalled     fill the release queue, then send four frames of one flow
                                                      with ``m_axis_tready`` low, and expect all of them in order
first frames of a flow after the clear                after reset, send the first fragment of frame *n*, the
                                                      first fragment of frame *n* + 1 two cycles later on the
                                                      other port, then the rest of frame *n*
dropped first fragment and its ring                   abort an index-0 fragment at its first payload beat and
                                                      send an index-0 fragment of another flow soon after, with
                                                      a late ring, and expect the second one on its own ring
forwarding and fresh starts behind busy accesses      two fragments of one frame on the two ports at every
                                                      offset from 0 to 13 cycles and every ring latency from 7
                                                      to 10, with copies, a poisoned and an aborted fragment
design review R2                                      fragment 1 (16 beats) on port 0, fragment 0 (4 beats) on
                                                      port 1 seven cycles later, and the same with fragment 0
                                                      aborted, which ages fragment 1 out
design review R9                                      64-byte fragment 0 with its ring at edge 10 and fragment 1
                                                      of the same frame in the next 4-cycle slot
====================================================  ============================================================

A fragment that a port discards has no known flow, so a loss on the link
marks every record. A first version refused, after any discard run, every
fresh start of an open record that was not of its newest frame or past it.
The message model failed its invariant that only a loss sets overrun: frame
1 of the flow had its fragment 0 placed and frame 2 placed after it, a
fragment of another flow was lost, and fragment 1 of frame 1, which the
sender may send after frame 2, was refused. Such a fragment is only
ambiguous once the ports may have lost every frame of a run past the window
to it, so the block counts what the ports discard and refuses a fresh start
of an open record only from the limit of *Reassembly*, Start access. In both
models the long discard run stands for a loss at the limit of every start,
so after it every fresh start of an open record is refused.
