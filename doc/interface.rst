..
   ===========================================================================
   interface.rst : ports, registers and access rules
   ===========================================================================

===================================================
anabranch-tlc Transmit-Leakage Canceller: Interface
===================================================

1. Top-Level Ports
==================

The ports of ``tlc`` are given in the following table. Receiver ``r`` uses bits
``12r+11`` to ``12r`` of each sample bus.

=================  ===  =====  ===========  =================================================
Port               Dir  Width  Clock        Description
=================  ===  =====  ===========  =================================================
``clk``            in   1                   core clock, 133.33 MHz
``rst_n``          in   1      async        core reset, active low, at least 4 ``clk`` cycles
``cfg_clk``        in   1                   register-port clock, 50 MHz
``cfg_rst_n``      in   1      async        register-port reset, active low, at least 4
                                            ``cfg_clk`` cycles
``raw_valid``      in   1      ``clk``      raw sample valid
``raw_i``          in   96     ``clk``      raw samples, I, 8 x 12 bits
``raw_q``          in   96     ``clk``      raw samples, Q, 8 x 12 bits
``clean_valid``    out  1      ``clk``      ``raw_valid`` delayed by 4 cycles
``clean_i``        out  96     ``clk``      cleaned samples, I
``clean_q``        out  96     ``clk``      cleaned samples, Q
``frame_start``    in   1      ``clk``      high for one cycle: chip 0 is sent in this cycle
``frame_profile``  in   4      ``clk``      profile of the frame, valid with ``frame_start``
``reg_req``        in   1      ``cfg_clk``  register request, four-phase
``reg_write``      in   1      ``cfg_clk``  1 for a write, held with ``reg_req``
``reg_addr``       in   12     ``cfg_clk``  word address, held with ``reg_req``
``reg_wdata``      in   32     ``cfg_clk``  write data, held with ``reg_req``
``reg_ack``        out  1      ``cfg_clk``  acknowledgement, four-phase
``reg_rdata``      out  32     ``cfg_clk``  read data, valid while ``reg_ack`` is high
``test_mode``      in   1      static       test mode
``scan_en``        in   1      static       scan shift enable
``scan_in``        in   29     ``clk``      scan chain inputs (see the specification)
``scan_out``       out  29     ``clk``      scan chain outputs
=================  ===  =====  ===========  =================================================

The input and output delays at the top level are given in the following table,
from the mean clock arrival at the port registers.

===========  ===========  ======================
Ports        Clock        Delay
===========  ===========  ======================
``raw_*``    ``clk``      input, 3.0 ns
``clean_*``  ``clk``      output, 3.75 ns
``frame_*``  ``clk``      input, 3.4 ns
``reg_*``    ``cfg_clk``  input and output, 9 ns
===========  ===========  ======================

2. Register Port
================

2.1 Handshake
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``, and holds all four until ``reg_ack`` is high. The port performs
the access in the core domain and raises ``reg_ack`` with ``reg_rdata`` valid.
The requester then lowers ``reg_req``, and the port lowers ``reg_ack`` on the
first ``cfg_clk`` edge at which ``reg_req`` is low. A new request may be raised
once ``reg_ack`` is low. ``reg_rdata`` is 0 after a write.

The port serves one request at a time. Every request is acknowledged, including
requests to unused addresses and refused tap accesses.

2.2 Register map
----------------

Addresses are word addresses. Unused addresses read as 0 and ignore writes.
Fields not listed read as 0. The registers are given in the following table.

==========  ===================  ======  ===============================================  ===========
Address     Name                 Access  Fields                                           Reset
==========  ===================  ======  ===============================================  ===========
0x000       ``ID``               RO      [31:8] 0x544C43, [7:0] revision                  see below
0x001       ``CONTROL``          RW      [0] adapt, [7:4] mu_shift                        0
0x002       ``CODE_DELAY``       RW      [7:0] code delay in cycles (acts as 12 if less)  12
0x003       ``TX_ENABLE``        RW      [3:0] transmitter enables                        0
0x004       ``FRAME_LENGTH``     RW      [15:0] active chips per frame, 0 = unlimited     0
0x008       ``STATUS``           RW1C    [0] tap_error (sticky, write 1 to clear)         0
0x009       ``BIST_CONTROL``     WO      [0] start (write 1), reads as 0                  0
0x00A       ``BIST_STATUS``      RO      [15:0] fail per macro, [16] done, [17] busy      0
0x00B       ``BIST_CYCLES``      RO      [15:0] length of the last run in cycles,         0
                                         updated when ``done`` is set
0x00C       ``TAP_ADDR``         RW      [11:10] partition, [9:8] lane, [7:4] profile,    0
                                         [3:0] slot
0x00D       ``TAP_DATA``         RW      [15:0] I tap, [31:16] Q tap; access performs     --
                                         the SRAM read or write at ``TAP_ADDR``
0x010 + 4t  ``SEED_A<t>``        RW      [22:0] seed of LFSR A of transmitter t           see below
0x011 + 4t  ``SEED_B<t>``        RW      [28:0] seed of LFSR B                            see below
0x012 + 4t  ``SEED_C<t>``        RW      [30:0] seed of LFSR C                            see below
0x013 + 4t  ``SEED_S<t>``        RW      [5:0] seed of the selector LFSR                  see below
==========  ===================  ======  ===============================================  ===========

``BIST_STATUS.fail`` bit ``4t + m`` belongs to macro ``m`` (lane ``m``) of
partition ``t``. ``done`` is set at the end of a run and cleared at the start
of the next. ``busy`` is high during a run.

The seed registers reset to the values of the specification, Section 3.4.
Each is the state that its LFSR reaches ``floor((t + 1) * P / 5)`` shifts
after state 1, with ``P`` its period, so the four codes out of reset are
unrelated and the transmitters can be enabled without writing seeds. In
release 1.1 every seed of transmitter ``t`` reset to ``t + 1``, which made
transmitters 1 and 3 send the code of transmitter 0 one and two chips ahead
of it.

``ID`` reads 0x544C43 in its upper bits and the layout's revision in its
low byte, given for each release in the following table. Every revision bit
comes from a tie cell beside the register file that has a tie cell of the
other value next to it, so a later revision can be set by a change of metal
and via layers alone (specification, Section 17).

=========  ===========  ========  ========================================
Release    Commit       Revision  ``ID``
=========  ===========  ========  ========================================
1.0        ff36d7a      0x01      0x544C_4301
1.1        4bfa74d      0x01      0x544C_4301
1.2        0812775      0x01      0x544C_4301 (seed registers tell it apart)
1.3        99ccdfa      0x02      0x544C_4302
1.4        e658ef8      0x02      0x544C_4302 (not told apart from 1.3)
1.5        d4c0c23      0x02      0x544C_4302 (not told apart from 1.3)
1.6        --           0x02      0x544C_4302 (not told apart from 1.3)
=========  ===========  ========  ========================================

Release 1.4 is a new layout of release 1.3's RTL for both speed grades and
keeps revision 0x02, so ``ID`` does not tell the two apart. Release 1.5
changes the testbench alone and keeps release 1.4's layout. Release 1.6 is
a new layout with RTL changes and keeps revision 0x02 as well. A change of metal
and via layers on the revision sources can set another value, as the
metal-only ECO rehearsal does (0x03).

``CODE_DELAY`` is taken at the next accepted ``frame_start``, and
``TX_ENABLE``, ``FRAME_LENGTH`` and the seeds at the next reload. ``CONTROL``
acts at once and reaches the partitions' input registers on edge R + 3
(Section 2.3).

2.3 Crossing timing
-------------------

The port holds the request in a flag on ``cfg_clk``, and the core holds its
acknowledgement in a flag on ``clk``. Each flag reaches the other domain
through two flops. ``cfg_clk`` and ``clk`` have no fixed phase, so the
crossing is timed from the edges of both clocks. In the following table an
edge counts only if it comes strictly after the event that it follows, so an
edge at the same instant is not counted. In silicon each of the two crossings
can take one edge more. In a simulation without delays the edges are exact.

=================================================  =======================================================
Event                                              Edge
=================================================  =======================================================
the port takes the request (edge C)                first ``cfg_clk`` rising edge at which ``reg_req`` is
                                                   high and the port is free (see below)
the core sees the request (edge R)                 second ``clk`` rising edge after C
the core performs a register access                R + 1, on which a write takes effect and a read
                                                   returns the state before that edge
the core raises its acknowledgement flag           R + 1 for a register access and a refused tap access;
                                                   R + 10 for a tap access served at once; R + 10 + h for
                                                   a tap access held for h cycles
``reg_ack`` rises with ``reg_rdata``               third ``cfg_clk`` rising edge after the ``clk`` edge on
                                                   which the core raised its flag
=================================================  =======================================================

A tap access that nothing holds reaches the macro on edge R + 6, which is the
cycle of the access in the hold rules below and in the specification,
Section 8. A tap write to the word that the sweep reads in that cycle is held
for h = 1 cycle. A profile load starts with its first read, and a tap access
held by a load waits at most ``TAPS`` + 1 cycles.

The port is free once it has seen the core's flag fall after the previous
access. After ``reg_ack`` rose on edge D, a new request is taken on the
third or the fourth ``cfg_clk`` edge after D at the earliest, and a request
that is high at the fourth edge after D is taken on it.

After a core reset no access starts before the 17th ``clk`` rising edge after
``rst_n`` rises, because the reset synchronizer releases the core on the
second edge and no access starts in the 16 cycles after that. A waiting
access then counts from S, the later of R and that 17th edge, in place of R,
so its flag rises on S + 1 for a register access and a refused tap access and
on S + 10 + h for a served tap access. A ``TAP_DATA`` access whose request was
still raised when the core left reset is refused (Section 3).

After a register-port reset the port takes a request on the third ``cfg_clk``
rising edge after ``cfg_rst_n`` rises at the earliest, once it has seen the
core's flag low. The core's flag falls on the ``clk`` edge after the core sees
the request flag low. A tap access withdrawn by a register-port reset before
its flag rose completes without raising it.

3. Outcome of Meeting Requests
==============================

The outcome wherever two requests can meet on one address or resource is given
in the following table.

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
Tap access while ``CONTROL.adapt`` is 1     acknowledged without effect, ``STATUS.tap_error`` set, read 0
Tap access while BIST runs                  acknowledged without effect, ``STATUS.tap_error`` set, read 0
Tap access during a profile load            held without acknowledgement until the load ends, then served
Tap write to the word the sweep reads on    held one cycle, then written; the sweep read returns the old
port A in the same cycle                    value, and the next sweep read of the word the new one
Tap access while a write-back is in flight  held until the write-back has reached the macro
(just after adaptation is turned off)
Tap access and sweep read of other words    both served in the same cycle
BIST start while adapting                   engines stop, write-backs drain in the 8-cycle hold, then BIST
BIST start while BIST runs                  ignored
``CONTROL`` write while BIST runs           stored; adaptation resumes when BIST ends
``frame_start`` while a reload is pending   ignored
or within 32 cycles of the last reload
``frame_start`` during a profile load       ignored (a load ends within 32 cycles of its reload)
Frame during BIST                           generators reload and the partition takes the new profile
                                            number; load reads that fall while BIST holds the engines
                                            are skipped and the others are made
Register access while ``rst_n`` is low      not performed; ``reg_ack`` stays low until the core leaves
                                            reset and 16 cycles have passed, then a register access is
                                            performed and a ``TAP_DATA`` access is refused (acknowledged
                                            without effect, ``STATUS.tap_error`` set, read 0)
Core reset during an access                 if the core had not yet acknowledged, a register access is
                                            performed again after the reset, on reset values, and a
                                            ``TAP_DATA`` access is refused as above; if it had,
                                            ``reg_ack`` can still rise up to 3 ``cfg_clk`` cycles into
                                            the reset
Core reset during a ``TAP_DATA`` write      the word at the ``TAP_ADDR`` of the access holds the new data
                                            if ``rst_n`` falls after edge R + 3 + h or later and the old
                                            data if it falls after edge R + 1 + h or earlier, with h the
                                            cycles that the partition held the write; after edge R + 2 + h
                                            the old data in a simulation without delays and either in
                                            silicon, since the reset synchronizer can take one edge more;
                                            no other word is written, and the access is then refused
Register access while ``cfg_rst_n`` is low  ``reg_req`` is ignored and ``reg_ack`` is low once the reset
                                            has passed the port's synchronizer, after the second
                                            ``cfg_clk`` edge after ``cfg_rst_n`` falls. A request taken
                                            on either of those edges may still be performed, with its
                                            acknowledgement discarded, and a requester that still holds
                                            ``reg_req`` after the reset has it performed again.
Register-port reset during an access        ``reg_ack`` falls; the core completes the access and the port
                                            takes no new request until the core's flag has fallen
==========================================  ==============================================================

4. Host Tap Access
==================

To write a tap word, write ``TAP_ADDR`` and then ``TAP_DATA``. To read one,
write ``TAP_ADDR`` and read ``TAP_DATA``. ``TAP_ADDR`` selects partition,
lane, profile and slot. Slot ``s`` of lane ``m`` holds tap ``s mod TAPS`` of
receiver ``2m + s / TAPS``. The acknowledgement of a ``TAP_DATA`` access
follows the SRAM access.

5. Partition Ports
==================

Every input of ``tlc_slice`` except ``clk``, ``rst_n``, ``test_mode``,
``scan_en`` and ``scan_in`` is registered at its pin, and every output except
``scan_out`` is driven by a register at its pin. The top adds one spine
register on each side. The ports are given in the following table.

==================  ===  =====  =========================================================
Port                Dir  Width  Description
==================  ===  =====  =========================================================
``clk``             in   1      core clock
``rst_n``           in   1      core reset from a spine register, synchronous to ``clk``,
                                that clears every partition register as soon as it is low,
                                but the BIST address and data registers at the macros
``code_chip``       in   1      chip bit
``code_active``     in   1      chip is active
``code_first``      in   1      chip 0 of a frame
``code_profile``    in   4      profile of the frame, valid with ``code_first``
``error_i``         in   96     normalized I errors, 8 x 12 bits
``error_q``         in   96     normalized Q errors, 8 x 12 bits
``replica_i``       out  112    I replica, 8 x 14 bits (receiver r in bits 14r+13..14r)
``replica_q``       out  112    Q replica, 8 x 14 bits
``ctrl_adapt``      in   1      ``CONTROL.adapt``
``ctrl_mu_shift``   in   4      ``CONTROL.mu_shift``
``ctrl_bist_hold``  in   1      engines stop all access
``host_req``        in   1      one-cycle tap access request
``host_write``      in   1      1 for a write
``host_lane``       in   2      lane
``host_addr``       in   8      ``{profile, slot}``
``host_wdata``      in   32     write data
``host_ack``        out  1      one-cycle acknowledgement
``host_rdata``      out  32     read data, valid with ``host_ack``
``bist_en_a``       in   1      ``A_BIST_EN`` of all four macros
``bist_en_b``       in   1      ``B_BIST_EN`` of all four macros
``bist_men``        in   1      BIST memory enable of the port under test
``bist_wen``        in   1      BIST write
``bist_ren``        in   1      BIST read, compared two cycles after the macro edge
``bist_addr``       in   8      BIST address
``bist_data``       in   1      background: written to all 32 bits, or expected on a read
``bist_fail``       out  4      one-cycle fail flag per macro
``test_mode``       in   1      test mode
``scan_en``         in   1      scan shift enable
``scan_in``         in   5      scan chain inputs
``scan_out``        out  5      scan chain outputs
==================  ===  =====  =========================================================

A host request is one cycle long, and the top raises no new one before the
acknowledgement. ``host_write``, ``host_lane``, ``host_addr`` and
``host_wdata`` hold their values from the request to the acknowledgement.

A request taken by the ``host_req`` pin register on edge P reaches the macro
on P + 3 unless it is held, and ``host_ack`` follows on the second edge after
the macro edge that serves it. The macros take the BIST pins two edges after
their pin registers, and ``bist_fail`` is high after the fourth edge after the
pin register takes a failing read.
