Latency budget
==============

The customer allots the card 20 us of added latency for 1,518-byte frames with
every port loaded. Latency is measured from the first bit of the destination MAC on the
receive pins to the first bit of the destination MAC on the transmit pins. The
worst case is a frame that becomes eligible in the same cycle as a maximum
frame from each of the other three ports of its pipe and is served last.

Times below use a byte time of 8 ns on the wire and a pipe cycle of 80/7 ns
(11.43 ns).

Without a deletion
------------------

=================================================== ========== ==========
Term                                                Cycles     Time
=================================================== ========== ==========
Receive up to the cut-through threshold (1,280 B)   1,280 B    10.240 us
FCS hold-back in the receive MAC                    4 B        0.032 us
Gearbox, receive FIFO crossing, buffer write        13 pipe    0.149 us
Three frames ahead, 192 beats and one idle each     579 pipe   6.617 us
Own grant and idle                                  2 pipe     0.023 us
Walker, patch and shifter (cap)                     56 pipe    0.640 us
Egress write and TX FIFO crossing                   4 pipe     0.046 us
Start in the transmit MAC (two words, token)        4 tx       0.032 us
Preamble and SFD                                    8 B        0.064 us
**Total**                                                      **17.84 us**
=================================================== ========== ==========

The crossing terms are bounds of the design: a Gray pointer or token count is
seen in the other domain at most three destination cycles after it changes,
and the receive MAC writes a word into its FIFO one cycle after its last byte
is known not to be FCS.

Store and forward alone would add the remaining 238 bytes of the frame before
the grant (1.90 us) and the whole buffer read of the frames ahead, which is why
the cut-through threshold exists.

With the largest deletion
-------------------------

The largest SRH that fits a 1,518-byte frame with IPv6 and Ethernet headers is
1,456 bytes (Hdr Ext Len 181). With PSP it is deleted, so 182 beats of the
frame become bubbles behind the first 54 bytes. The egress issues the start
token once the bubbles still to come, plus four cycles for the token to cross
into the transmit domain, last less than the preamble and the bytes already
written take on the wire. That is the rule 10 (b + 4) < 7 (8 + w) for b
bubbles left and w bytes written. With w = 54 the token goes when 39 bubbles
are left, so the frame waits 143 pipe cycles (1.634 us) more than without a
deletion.

================================ ==========
Term                             Time
================================ ==========
Total without a deletion         17.84 us
Deletion wait, 143 pipe cycles   1.63 us
**Total with that deletion**     **19.47 us**
================================ ==========

That leaves 0.53 us of margin. The testbench sends this frame last of four
aligned maximum frames and checks the bound, and it checks the 56-cycle cap of
the pipe and the one idle cycle per grant on every frame.

The last-bit-in to first-bit-out latency of RFC 1242, section 3.8, is reported
by the testbench as well. It is negative under cut-through, because the frame
starts to leave before it has fully arrived.
