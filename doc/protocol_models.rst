Lazulite-EDM protocol models
============================

Two parts of the block are model-checked in Murphi before their RTL is
written: the read-modify-write pipeline of an index lane, and the return path
from receive credits to in-order release. Each model follows the rules of the
Lazulite-EDM specification at the smallest size at which requests collide, and
checks its properties in every reachable state. ``make model`` runs both,
together with variants that must fail (see Running the models).

Lane pipeline
-------------

The model holds one lane and its table with four expert slots, two to a table
word. Operations are issued at most one a cycle with any number of idle cycles
between them, so gaps of 0, 1, 2, 3 and more cycles are all explored. Four
tokens are counted in any mix of slots, the four slots are scanned in order,
the four tokens are assigned in their count order, and two tokens of the next
batch are counted right behind the last assign operation.

===== ========================================================================
Stage Modelled action
===== ========================================================================
R     read address presented, sampled at the end of the cycle
D     table output valid, registered at the end of the cycle
I     forwarding select, then count + 1 or cursor + 1
W     write of the operation's half with its mask, at the end of the cycle
===== ========================================================================

A read returns the word as it stood before the clock edge, so it misses the
writes of the operations issued in the three cycles before it. A read of the
word written at the same edge returns an unknown value for the whole word, as
the behavioural model of the lane-table macro does.

===================================== ========================================
Check                                 Where it is made
===================================== ========================================
no lost update                        every count operation reads the number
                                      of earlier count operations on its slot,
                                      and the scan reads the token count of
                                      each slot
no duplicate or skipped row           every assign operation returns the
                                      scan's cursor plus the earlier claims on
                                      its slot
no unknown data used                  the operation's half is known after
                                      forwarding, and a carried word is whole
one write a cycle                     a lane write and a scan write-back never
                                      meet at the write port
end state                             cursors at start plus tokens, counts at
                                      the next batch's tokens
===================================== ========================================

Forwarding rule
~~~~~~~~~~~~~~~

Forwarding compares the table word, ``p[7:1]``, and not the slot. A match
supplies the whole 64-bit word as the matching operation left it, so each
operation carries both halves through I and W, although it writes only its
own half. Matching the slot alone fails, because when the other half of a word is
written in the cycle of the read, the table returns an unknown word, and no
forwarding source holds the half that was not written.

The operation in I takes the youngest match among these sources, in this
order: the operation in W, the lane writes of the previous one, two and three
cycles, and then the registered table data. The history shifts every cycle and
holds an empty entry after an idle cycle. The write of three cycles back is
already in the table and never changes the result, and the model passes with
and without it. A same-word read and write always meets a match, because the
writer is the operation issued three cycles earlier, so the unknown word from
the table is never used and the RTL needs no other guard against it.

The history records lane writes only. Scan write-backs bypass it, which is
safe because of these ordering rules:

* The scan's first read issues no earlier than the cycle after the last count
  write. The scan uses the table data without forwarding.
* A scan write-back lands at least two cycles after its read. Slots ``p`` and
  ``p + 1`` share a word, so a delay of one cycle would read a word in the
  cycle it is written. The model uses four cycles and also passes at two.
* The assign pass issues its first cursor read no earlier than the cycle after
  the last scan write-back, so its writes never share the write port with the
  scan.
* The next batch's count operations may follow the last assign operation with
  no gap.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Variant
     - Shortest failing case
     - Result
     - Bench case
   * - forwarding from W only, as first planned
     - Experts 5, 9, 5 back to back. Token 2 misses the write of token 0,
       which has left W.
     - count lost
     - ``+test=collisions``, pattern 5, 9, 5
   * - W and one past write
     - Experts 5, 9, 9, 5 back to back. Token 3 reads word 2 in the cycle
       in which token 0 writes it.
     - unknown data used as the count
     - ``+test=collisions``, pattern 5, 9, 9, 5
   * - slot matching with three past writes
     - Experts 4, 9, 9, 5 back to back (the model's trace is 4, 4, 4, 5). The
       read of word 2 for expert 5 meets the write of the half of expert 4.
     - unknown data used as the count
     - ``+test=collisions``, pattern 4, 9, 9, 5

Left out
~~~~~~~~

* Other lanes. Lanes share only the scan, which reads all of them in the same
  cycle.
* The expert map, the index buffer and the descriptor queues. The assign pass
  replays the count order with gaps of its own.
* The scan's lane sums, prefixes and rank offsets. The model writes a running
  offset as the cursor, which is all that the lane sees.
* The clear pass. The table starts at zero.
* Lane counts below 8. A lane then serves several slots of a token in
  consecutive cycles, which to the lane is a gap of zero.

Counts and cursors reach 4. A longer run at six tokens (6.7 million states,
15 s) also passes but is not part of ``make model``.

Credit and return path
----------------------

The model covers the return side from the link controller's credits to the
release stream: ``link_rx`` with its grant rule and row tracking, the return
ring and the row-record queue, the writeback with its duplicate checks and its
write responses, the scoreboard and the release unit, and the arm bits and
batch order of both parities. Batches alternate parity without end, so every
batch after the first two follows a released batch of its own parity. The
model has no transmitter, so it frees a parity at its release. The block also
waits for the batch's last flit, which the model leaves out.

=========================== =============== ================
Size                        Model           Block
=========================== =============== ================
tokens a batch              2               1 to 2,048
slots a token               2               8
``row_beats``               1 or 2          1 to 256
return ring                 3 beats         512 beats
row records                 2               64
writes awaiting a response  2               as the writeback allows
partner faults              1 a run         any
=========================== =============== ================

The link controller and experts send every row of a dispatched batch once, in
any order of tokens, slots and parities, with the beats of a row in order,
rows not interleaved and one credit a flit. In each run they may add one
fault: a duplicate of a row already sent, a row abandoned by the start of
another, an out-of-order beat, a flit of another kind, or an error response
to a write. Write responses return in order, after the last beat of their row,
with any delay. Slots are symmetric, and the model uses that to halve its
states.

A message that the receiving state does not expect is an error. These are a
flit that arrives without a credit or before the clear pass has ended, a beat
written to a full ring, and a record pushed onto a full queue.

Rules
~~~~~

The grant rule counts G (credits granted and not yet used by an arriving
flit), U (ring beats written and not yet read or freed) and R (records in the
queue plus the open row). A credit goes out after the clear pass while
``U + G`` is below the ring size and ``R + G`` is below the number of records.
Every arriving flit uses one credit whether it is kept or dropped, and a
dropped flit adds nothing to U or R, so its credit is granted again. The
controller starts with none.

A flit that is not the next beat of the open row closes that row as broken,
and opens a new row if it is beat 0 of a result for a dispatched parity. A
broken row goes to the writeback like a complete one, and the beats that it
lacks are written as zeros.

Every record carries the generation bit of its parity, taken when its row
opens, and the generation of a parity changes at each of its count passes. The
writeback drops a row when its arrival bit is already set, its parity has no
batch in flight, its generation is not the parity's current one, or the
release unit has passed its token. Otherwise it sets the arrival bit at once,
before the first write beat, and marks the batch if the row is broken. One
generation bit is enough, because records leave in order and an open row is
closed by the next flit of any other row, so no record outlives the batch
after its own.

The release unit takes a snapshot of the rows-accepted count when it first
sees a token's mask full, and releases the token once the rows-completed
count (one per row at its write response, whatever the response) reaches the
snapshot. The model counts the writes that were outstanding at the snapshot
down to zero, which is the same rule. An error response marks the batch
before any of its later tokens can leave.

========================================== ====================================
Check                                      Result
========================================== ====================================
no flit without a credit                   pass
no flit before the clear pass ends         pass
no ring or record-queue overflow           pass
no release before the write responses      pass
of every row of the token
a token with a failed row carries the      pass
error bit
release in order                           pass, by construction of the
                                           release unit
no row of a released batch sets an         pass
arrival bit
scoreboard clear when a parity's next      pass
batch starts
no deadlock                                pass
from every state, every batch in flight    pass (liveness)
can still be released
========================================== ====================================

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Variant
     - Shortest failing case
     - Result
     - Bench case
   * - grant bounded by ring beats only
     - Rows of one beat. Three credits bring three rows while the queue
       holds two records.
     - record queue overflow
     - ``+test=sizes``, rows of one beat with the link controller sending on
       every credit
   * - controller holding credits at reset
     - A flit arrives while the clear pass runs.
     - flit before the clear pass ends
     - ``+test=core_reset``, credit count after reset
   * - broken row dropped
     - A row abandoned after its first beat never sets its arrival bit.
     - deadlock, the batch is never released
     - ``+test=errors``, out-of-order beats
   * - no check of passed tokens
     - A duplicate of token 0 arrives after token 0 has been released and
       sets a bit in its cleared word.
     - scoreboard not clear at the parity's next count pass
     - ``+test=errors``, duplicate of a released token while its batch is in
       flight
   * - no generation bit
     - A duplicate row of batch b waits in the queue while b is released
       and the next batch of its parity starts counting.
     - the row sets an arrival bit of the new batch
     - ``+test=errors``, duplicate row whose last beat arrives after its
       batch has been released and the next batch of its parity dispatched

The generation bit is a finding of the model. Without it, a duplicate can
wait in the return path (behind a stalled write, or as an open row whose last
beat comes late) past the release of its batch. The in-flight check cannot see
this once the next batch of the same parity has started.

Left out
~~~~~~~~

* Link latency. A credit pulse reaches the controller and a flit reaches
  ``link_rx`` at once, and one pulse a cycle is not modelled.
* AXI detail. A row is one burst, address and data are not separated, and
  write data may stall for any time.
* Ring banks and the one-cycle yield of the writeback's read.
* The transmit side, row fetch and the poison bit.
* Tokens outside the batch, because the batch size is fixed.
* Resets in mid-traffic, and the contents of the first-error register.
* Counter widths. The rows-accepted and rows-completed counts must be
  compared modulo their width, and that width must exceed twice the number
  of rows that can be accepted and not yet completed.

Running the models
------------------

``make model`` needs the ``rumur`` package and a C compiler, installs
nothing, and fails at once when either is missing. Each model is translated by
Rumur with stuck-state deadlock detection, compiled with ``-O2 -mcx16`` and
run on four threads. Each variant changes one constant of its model, runs on
one thread so that its trace is the shortest, and must fail with its own
message. A run that lasts more than five minutes fails. Logs, traces and
``results.txt`` are written to ``build/model``.

=========================== ================================================
Run                         Result
=========================== ================================================
lane_pipeline               pass, 378,621 states, under 1 s
credit_return               pass, 10,368,556 states, about 3 minutes
lane_plan_forwarding        fails as expected, count update lost
lane_two_writes             fails as expected, unknown data used
lane_slot_match             fails as expected, unknown data used
credit_ring_bound_only      fails as expected, record queue overflow
credit_start_full           fails as expected, flit before the clear pass
credit_broken_dropped       fails as expected, deadlock
credit_no_passed_check      fails as expected, scoreboard not clear
credit_no_generation        fails as expected, row of a released batch
=========================== ================================================

The credit and return model takes most of the five minutes, of which the
liveness proof takes about four fifths. An earlier form
of it with a ring of 4 beats, 3 records, two faults a run and no symmetry
reduction explored 193 million states in ten minutes without an error and
without finishing, so the model was cut down to the size above.
