Pollucite-MXU interface
=======================

Pollucite-MXU computes C += A x B for one four-core cluster. A is signed
INT8 and 2:4 sparse along the reduction dimension, B is dense signed INT8,
and C is an 8 x ``COLUMNS`` block of 32-bit accumulators that wrap modulo
2^32. This note specifies what is seen at the ports and registers of
``mxu_top`` and of the hardened tile ``mxu_tile``. It is complete enough to
verify against. ``COLUMNS`` is 16.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Compute clock, 1.0 GHz. The command, load, drain and fill ports,
       ``rst_n`` and every scan port but ``scan_in[4]`` and
       ``scan_out[4]`` are sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Compute-domain reset, active low, asynchronous to ``clk``.
   * - ``reg_clk``
     - in
     - Register clock, 250 MHz, asynchronous to ``clk``. The register
       port, ``reg_rst_n``, ``scan_in[4]`` and ``scan_out[4]`` are sampled
       and driven on its rising edge.
   * - ``reg_rst_n``
     - in
     - Register-domain reset, active low, asynchronous to ``reg_clk``.
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. 0 in functional operation. When 1, ``rst_n`` and
       ``reg_rst_n`` act on the logic directly, without synchronizers.
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - Scan chains, shifted at 100 MHz while ``scan_en`` and
       ``test_mode`` are 1. Chains 0 to 3 are on ``clk`` and run through
       the eight tiles alone. Chain 4 is on ``reg_clk``, and chains 5 and
       6 are on ``clk``, all three through the top's own registers. No
       chain is longer than a chain through the stack. The specification
       (Scan) gives the lengths. ``scan_out`` has no meaning in functional
       operation and must be ignored.

In shift every scan port has an input and output delay of 400 ps against
its clock (1,600 ps for ``scan_in[4]`` and ``scan_out[4]`` against
``reg_clk``), and ``rst_n`` and ``reg_rst_n`` have 400 ps against ``clk``
and ``reg_clk``.

Outside reset ``clk`` may stop while the unit is idle. Accesses to ``ID``,
``SCRATCH`` and unused addresses do not need it, and an access to a
compute-domain register waits until ``clk`` runs again.

Both resets are sampled by two-stage synchronizers on their own clock. A
domain enters reset at the second rising edge of its clock at which the
reset pin is low, and leaves it at the second rising edge at which the pin
is high. Entry and exit both happen on a clock edge, so every output of the
domain changes only after a rising edge of its clock.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 32 ``clk`` cycles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles

What each reset clears:

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_n``
     - ``reg_rst_n``
   * - Command queue, both engines, pipeline, drain buffer
     - cleared
     - kept
   * - Accumulators
     - set to 0
     - kept
   * - A and B banks
     - kept, undefined after the reset
     - kept
   * - ``ERROR``, ``GROUPS``, ``COMMANDS``
     - cleared
     - kept
   * - ``SCRATCH``
     - kept
     - cleared
   * - Register bridge
     - cleared
     - cleared
   * - Fill bus stages
     - kept
     - kept

While the compute domain is in reset, ``cmd_ready`` and ``ld_ready`` and
``dr_valid`` are 0, so no command, load or drain transfer completes. A
transfer that completed before the domain entered reset is discarded by the
reset. While the register domain is in reset, ``reg_ack`` is 0.

The register bridge has one end in each domain, and each end is reset when
either reset pin is low, through a synchronizer on its own clock. Accesses
to ``ID``, ``SCRATCH`` and unused addresses never use the bridge and are
served while the compute domain is in reset. An access to a compute-domain
register that has not been acknowledged when the bridge's register end
enters reset (the second ``reg_clk`` edge that samples either pin low) is
not acknowledged during the reset. One that the compute end had finished
before that edge can still be acknowledged, up to three ``reg_clk`` edges
after ``rst_n`` falls. If ``reg_req`` is still high once both ends have left
reset, an access that was not acknowledged is carried out from the start and
acknowledged exactly once. A write to a compute-domain register is carried
out at most once before that restart and once after it. A reset of one
domain never acknowledges an access twice and never writes a register that
no access addressed.

The fill bus passes through both resets unchanged.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``
     - in
     - A command is offered.
   * - ``cmd_ready``
     - out
     - The command queue has room.
   * - ``cmd_data[63:0]``
     - in
     - The command, encoded as below.

A command transfers in a ``clk`` cycle in which ``cmd_valid`` and
``cmd_ready`` are both 1. The queue holds four commands. ``cmd_ready``
depends only on the queue and the reset, never on ``cmd_valid``.

.. list-table::
   :header-rows: 1

   * - Opcode ``[63:60]``
     - Command
     - Fields
   * - 1
     - ``LOAD_A``
     - bank ``[48]``, count minus one ``[15:8]``, base group ``[7:0]``
   * - 2
     - ``LOAD_B``
     - count minus one ``[15:8]``, base group ``[7:0]``
   * - 3
     - ``COMPUTE``
     - A bank ``[48]``, B base ``[23:16]``, count minus one ``[15:8]``,
       A base ``[7:0]``
   * - 4
     - ``DRAIN``
     - none
   * - 0, 5 to 15
     - reserved
     - none

Bits that no field uses are ignored. A command of a reserved opcode is taken
from the port like any other and then dropped. It never enters the queue,
so it never counts in ``STATUS`` bits 6:4 and never lowers ``cmd_ready``,
and it does nothing and waits for nothing. It sets ``ERROR.reserved`` at
the ``clk`` edge that ends the cycle in which it transfers.

A count field holds the count minus one, so every command moves 1 to 256
groups. Group addresses wrap: group k of a command with base b is at bank
address (b + k) mod 256.

``LOAD_A`` takes ``count`` beats from the load port into A value bank and
index bank ``bank``. ``LOAD_B`` takes ``count`` beats into the four B banks.
``COMPUTE`` reads ``count`` groups, group k from A bank ``bank`` at
(A base + k) mod 256 and the B rows of group k from the B banks at
(B base + k) mod 256, and accumulates them into C. ``DRAIN`` streams C out of
the drain port and leaves every accumulator at 0.

Load port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ld_valid``
     - in
     - A beat is offered.
   * - ``ld_ready``
     - out
     - The active load command takes a beat.
   * - ``ld_data[511:0]``
     - in
     - The beat.

A beat transfers in a cycle in which ``ld_valid`` and ``ld_ready`` are both
1. It belongs to the oldest load command that has not taken all its beats.
``ld_ready`` is 0 unless a load command is taking beats, and it does not
depend on ``ld_valid``.

An A beat carries one group for all eight output rows. Row m of A is the row
of C computed by tile ``u_tile_m``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``16m+7 : 16m``
     - v0 of row m, signed
   * - ``16m+15 : 16m+8``
     - v1 of row m, signed
   * - ``4m+129 : 4m+128``
     - i0 of row m
   * - ``4m+131 : 4m+130``
     - i1 of row m
   * - ``511 : 160``
     - ignored

A group of row m stands for the four elements A[m][4g] to A[m][4g+3]. The
unit adds v0 x B[4g+i0][n] + v1 x B[4g+i1][n] to C[m][n] for every column n,
whatever the indices hold. The stored form has i0 < i1. A group with fewer
than two nonzero elements fills the free slots with zero values at unused
indices, so a padded slot adds nothing. Any pair of indices, equal ones
included, is computed as written.

A B beat carries the four B rows of one group. Row 4g+r, column n is at bits
``128r+8n+7 : 128r+8n`` and is signed.

Drain port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dr_valid``
     - out
     - A beat is offered.
   * - ``dr_ready``
     - in
     - The core takes the beat.
   * - ``dr_data[127:0]``
     - out
     - The beat.

A beat transfers in a cycle in which ``dr_valid`` and ``dr_ready`` are both
1. While ``dr_valid`` is 1 and ``dr_ready`` is 0, ``dr_data`` and
``dr_valid`` hold. A ``DRAIN`` gives 2 x ``COLUMNS`` beats (32). Beat 2j
carries rows 0 to 3 and beat 2j+1 rows 4 to 7 of column ``COLUMNS``-1-j, so
the eastmost column leaves first. Row r of C is at bits
``32(r mod 4)+31 : 32(r mod 4)`` of its beat.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - An access is requested. Held with ``reg_we``, ``reg_addr`` and
       ``reg_wdata`` until ``reg_ack``.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[5:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - High for one ``reg_clk`` cycle when the access is done.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid in the cycle in which ``reg_ack`` is 1 for a read,
       and 0 in every other cycle and for a write.

All register port signals are on ``reg_clk``. An access completes in the
cycle in which ``reg_ack`` is 1. If ``reg_req`` is still 1 in the next
cycle, that is a new access. Accesses to ``ID`` and ``SCRATCH`` are
acknowledged in the cycle after the request is first seen. Accesses to the
other registers cross to the compute domain and take up to 14 ``reg_clk``
cycles with ``clk`` running, a bound that holds at the rated periods only
(``clk`` at 1.0 or 0.833 ns, ``reg_clk`` at 4.0 ns). The bridge takes such
an access at the first ``reg_clk`` edge that samples ``reg_req`` high. An
access still waiting when the bridge's register end leaves reset is taken
again at the second edge after that, or at the first if ``reg_req`` was
first sampled high after the register end entered reset or the register
domain was reset as well.

The earliest acknowledge follows from the two clock periods. The compute
end samples the request through two synchronizer stages on ``clk`` and
registers the access at the third ``clk`` edge after the take. It carries
the access out at the fourth, where its acknowledge toggle changes too, so
the toggle changes more than 3 ``clk`` periods after the take. The register
end samples the toggle at the first ``reg_clk`` edge after that change,
passes it through two synchronizer stages and registers the access as done,
and ``reg_ack`` rises at the next edge. ``reg_ack`` is therefore 1 at the
earliest in the cycle after edge E of those that follow the take, where
``T_clk`` and ``T_reg`` are the two periods::

    E = floor(3 * T_clk / T_reg) + 4

With ``T_reg`` at 4.0 ns, E is 4 for ``T_clk`` at 1.0 ns and at 0.833 ns.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x00
     - ``ID``
     - read
     - reg_clk
     - unit, layout revision and ``COLUMNS``, laid out below
   * - 0x01
     - ``SCRATCH``
     - read, write
     - reg_clk
     - 32 bits for software, 0 after ``reg_rst_n``
   * - 0x02
     - ``STATUS``
     - read
     - clk
     - bit 0: the command queue holds a command; bit 1: the load engine
       holds a command with beats still to take, or has a beat to write;
       bit 2: the compute engine holds a command, or a group or shift is
       in the pipeline before the accumulators; bit 3: a beat is in the
       drain buffer's entries or on ``dr_data``; bits 6:4: commands in the
       queue
   * - 0x03
     - ``ERROR``
     - read, write 1 to clear
     - clk
     - bit 0 (``reserved``): a command with a reserved opcode was dropped;
       bit 1 (``empty_drain``): a ``DRAIN`` started with no group issued
       since reset or since the previous ``DRAIN`` started (release 1.2
       and later)
   * - 0x04
     - ``GROUPS``
     - read
     - clk
     - groups issued to the accumulators since reset, modulo 2^32
   * - 0x05
     - ``COMMANDS``
     - read
     - clk
     - commands taken from the command port since reset, modulo 2^32,
       reserved ones included
   * - others
     - none
     - read, write
     - reg_clk
     - reads give 0 and writes are ignored; acknowledged like ``SCRATCH``

Bits that a row does not name read 0 (``STATUS`` 31:7, ``ERROR`` 31:2).
Writes to read-only registers are acknowledged and ignored. Each ``ERROR``
bit is cleared by a write with a 1 in that bit, and a 0 leaves it as it is,
so a write of 0x1 clears ``reserved`` alone and a write of 0x2 clears
``empty_drain`` alone. If a bit is set in the same ``clk`` cycle in which a
write of 1 clears it, it stays set. A compute-domain register is read in one
``clk`` cycle, so the bits of one read are consistent with each other. A
write acts at one ``clk`` edge too, and a read and a write that the bridge
takes at the same ``reg_clk`` phase reach the compute domain in the same
``clk`` cycle. ``STATUS`` does not show ``ERROR``, and reading ``ERROR``
changes nothing.

``ERROR.empty_drain`` tells software that a drain returned accumulators that
no group has updated since they were last cleared. A group of a
``COMPUTE`` counts as issued when it enters the pipeline stage after the A
bank read without being cancelled, which is also what ``GROUPS`` counts. A
group 0 issued early reads the A banks in the cycle in which it may be
cancelled, and a cancelled one is issued again. An early group 0 is decided
in the cycle in which the ``LOAD_B`` takes its last beat, and it cannot be
cancelled after that. The compute engine takes a command from the queue
once the command before it has decided its last slot, so the command behind
a one-group ``COMPUTE`` with an early group 0 is taken in the cycle of that
beat. Every ``COMPUTE`` issues at least one group, so the rule comes down
to the order in which the engine takes commands:

* The bit is set at the ``clk`` edge that ends the cycle in which the
  compute engine takes a ``DRAIN`` from the queue, if the engine has taken
  no ``COMPUTE`` since the compute domain left reset or since it took the
  previous ``DRAIN``. A read that reaches the compute domain after that edge
  sees it.
* A ``DRAIN`` taken behind a ``COMPUTE`` does not set it, even while that
  ``COMPUTE``'s last groups are still on their way to the accumulators.
  The test is made when the engine takes the ``DRAIN``, not when the
  ``DRAIN`` transfers on the command port, so a ``COMPUTE`` and a ``DRAIN``
  sent back to back never set it, however long the queue holds them.
* Loads, dropped commands and register accesses neither set the bit nor
  count as a ``COMPUTE``.

A busy compute engine takes the next command at the earliest in the cycle in
which the command before it decides its last slot. The load engine takes its
next command in the cycle in which the active load takes its last beat. An
idle engine takes a command in the cycle after it transfers on the command
port. The first shift of a ``DRAIN`` that a busy engine takes is issued in
the cycle after the take, and that of a ``DRAIN`` that finds the engine idle
two cycles after it, or later if the drain buffer is full. ``rst_n`` clears
``empty_drain`` and the record of a ``COMPUTE`` taken, so a ``DRAIN`` that
is the first compute-engine command after a reset sets it. In releases 1.0
and 1.1 (layout revision 0x00) bit 1 reads 0 and writes to it are ignored.
Release 1.2 added the bit by a metal fix, and release 1.3 has it in the RTL,
with the same behaviour.

.. list-table::
   :header-rows: 1

   * - ``ID`` bits
     - Field
     - Value
   * - 31:16
     - unit
     - 0x4D58
   * - 15:12
     - base-layer revision
     - ``METAL_REVISION[7:4]`` of ``mxu_release_pkg``, 3 at 1.0 GHz and 4
       in the 1.2 GHz grade
   * - 11:8
     - metal revision
     - ``METAL_REVISION[3:0]`` of ``mxu_release_pkg``, 0 in both grades
   * - 7:0
     - columns
     - ``COLUMNS`` (0x10)

Bits 15:8 tell the layouts apart. A metal-only fix raises the metal
nibble; a new layout of the base layers raises the base nibble and clears
the metal one. Base-layer revisions are numbered across both speed grades,
so every layout of either grade reads a distinct ``ID``:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Layout
     - Grade
   * - 0x4D58_0010
     - releases 1.0 and 1.1
     - 1.0 GHz
   * - 0x4D58_0110
     - release 1.2, a metal fix of release 1.1's layout
     - 1.0 GHz
   * - 0x4D58_1010
     - release 1.3, base-layer revision 1
     - 1.0 GHz
   * - 0x4D58_2010
     - the first layout of the 1.2 GHz grade, base-layer revision 2
     - 1.2 GHz
   * - 0x4D58_3010
     - release 1.5's power recovery, base-layer revision 3
     - 1.0 GHz
   * - 0x4D58_4010
     - release 1.5's power recovery of the grade, base-layer revision 4
     - 1.2 GHz

The package constant keeps the name ``METAL_REVISION`` for the whole byte,
since the bench imports it under that name. Each of the eight bits has its
own pair of tie cells, a tie-high and a tie-low side by side, and is wired to
one of them, so that a metal change can move a bit to the other cell of its pair; that
change's patch raises the release package with it. No write or reset
changes the field.

Fill bus
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fill_in[287:0]``
     - in
     - Fill bus from the L2, on the south edge.
   * - ``fill_out[287:0]``
     - out
     - Fill bus to the core, on the north edge, bit n above ``fill_in[n]``.

``fill_out`` in the cycle after rising edge k equals ``fill_in`` as sampled
at edge k-1: the latency is exactly two ``clk`` cycles. The bus has no
valid signal, no reset and no flow control.

Ordering and conflicts
----------------------

Commands are taken in order. The load engine runs ``LOAD_A`` and
``LOAD_B`` and the compute engine runs ``COMPUTE`` and ``DRAIN``, each in
command order. A command never waits for a command of the other engine
except through the conflicts below, so a ``LOAD_A`` behind a ``DRAIN``
loads while the drain runs.

The compute engine issues one slot in each cycle at most. A slot is one
group of a ``COMPUTE``, which reads the A banks in that cycle and the B
banks two cycles later, or one shift of a ``DRAIN``. A ``DRAIN`` issues
2 x ``COLUMNS`` shift slots. A load beat that transfers in cycle t is
written to its banks in cycle t+1. A bank is read or written in a cycle,
never both.

.. list-table::
   :header-rows: 1

   * - Command
     - Waits for
     - Outcome
   * - ``LOAD_A`` to bank p
     - every earlier ``COMPUTE`` on bank p to read its last group
     - its first write is in the cycle after that read, or later; the
       earlier ``COMPUTE`` reads the old contents
   * - ``COMPUTE`` on bank p
     - every earlier ``LOAD_A`` to bank p to write its last beat
     - its first read is in the cycle after that write, or later, and sees
       the new contents
   * - ``LOAD_B``
     - every earlier ``COMPUTE`` to read its last B rows
     - its first write is in the cycle after that read, or later
   * - ``COMPUTE``
     - every earlier ``LOAD_B`` to write its last beat
     - its first B read is in the cycle after that write, or later
   * - ``DRAIN``
     - every earlier group to reach the accumulators
     - every earlier group is in the drained C, and no later one
   * - ``COMPUTE`` after a ``DRAIN``
     - nothing beyond its own conflicts
     - its groups go to the cleared accumulators

``LOAD_A`` to bank p and ``COMPUTE`` on the other bank never conflict, nor
do ``LOAD_A`` and ``DRAIN``, ``LOAD_B`` and ``DRAIN``, or two commands of one
engine beyond their order. ``ld_ready`` rises in the cycle before the first
write can happen, so a waiting load costs no cycle beyond the conflict.

A ``DRAIN`` issues its shifts as long as the drain buffer has room for every
beat of the shifts in flight. With ``dr_ready`` at 1 the buffer never
fills, and the shifts follow each other and the next ``COMPUTE`` without a
gap. Once a shift is issued, its beat is delivered whatever ``dr_ready``
does later.

With ``ld_valid`` and ``dr_ready`` held at 1 and the queue never empty, the
compute engine's idle slots are exact:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Idle slots
   * - ``COMPUTE`` of 256 groups on one bank while a 256-beat ``LOAD_A``
       fills the other, repeated with the banks exchanged
     - 0
   * - ``COMPUTE``, ``LOAD_B`` of 256 beats, ``COMPUTE``
     - 256 between the two computes
   * - ``COMPUTE``, ``DRAIN``, ``COMPUTE``
     - 32 between the two computes, all of them shift slots

At that rate the unit makes 2 x 8 x ``COLUMNS`` multiplies in every cycle,
256 at ``COLUMNS`` = 16.

Tile ports
----------

``mxu_tile`` is hardened once and placed eight times. Its ports are used
only by ``mxu_top``. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Description
   * - ``clk``
     - west
     - Compute clock.
   * - ``rst_n``
     - west
     - Synchronous reset from the top's synchronizer, active low.
   * - ``op_valid``
     - west
     - A group for this row, launched by the top at edge 1.
   * - ``op_shift``
     - west
     - A drain shift, launched by the top at edge 1. Never 1 together
       with ``op_valid``.
   * - ``op_values[15:0]``
     - west
     - v1 at ``[15:8]``, v0 at ``[7:0]``.
   * - ``op_indices[3:0]``
     - west
     - i1 at ``[3:2]``, i0 at ``[1:0]``.
   * - ``b_in[4*COLUMNS*8-1:0]``
     - north
     - B rows of the group, launched by the top at edge 3. Row r, column
       n at ``[COLUMNS*8*r + 8n +: 8]``.
   * - ``b_out[4*COLUMNS*8-1:0]``
     - south
     - ``b_in`` passed through unregistered, each bit below its ``b_in``.
   * - ``dr_word[15:0]``
     - east
     - The low half of the eastmost accumulator, straight from its
       register.
   * - ``scan_en``
     - west
     - Scan shift enable.
   * - ``scan_in[3:0]``
     - north
     - Scan chains in.
   * - ``scan_out[3:0]``
     - south
     - Scan chains out, below their ``scan_in``.

Tile timing, counted from the edge at which the top reads the A banks
(edge 0): a group launched at edge 1 is registered at the tile's west edge
at edge 2 and updates the accumulators at edge 6. A shift launched at edge 1
moves every accumulator by 16 bits at edge 6: the low half of each column
takes the high half, the high half takes the low half of the column to its
west, column 0's high half takes 0, and the low half of column
``COLUMNS``-1 leaves on ``dr_word``, which the top samples at that edge. Two
shifts move every accumulator one column east, and 2 x ``COLUMNS`` shifts
empty the tile.

1.2 GHz grade
-------------

The 1.2 GHz grade (``mxu_top_1g2``, with the tile ``mxu_tile_1g2``) has the
ports, commands, beats, registers and ordering rules of this note. It
differs in these points:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``clk``
     - 1.0 GHz
     - 1.2 GHz (0.833 ns)
   * - ``ID``
     - 0x4D58_3010
     - 0x4D58_4010
   * - Bank read to accumulator update
     - 6 cycles
     - 7 cycles
   * - Tile edge at which a group or shift reaches the accumulators and the
       top samples ``dr_word``
     - edge 6
     - edge 7
   * - Minimum low time of ``rst_n``
     - 32 ``clk`` cycles (32 ns)
     - 32 ``clk`` cycles (26.7 ns)

``reg_clk`` (250 MHz), scan shift at 100 MHz, the port delays, the register
port and the reset rules are those of the 1.0 GHz grade. The earliest
acknowledge of a bridged access, as derived under Register port, is in the
cycle after the fourth ``reg_clk`` edge after the take in both grades.

The drain behaves at the ports as described under Drain port and Ordering
and conflicts. A ``DRAIN`` gives the same 32 beats in the same order, a
shift once issued delivers its beat whatever ``dr_ready`` does later, and
with ``dr_ready`` at 1 the shifts follow each other and the next
``COMPUTE`` without a gap. Each beat leaves one cycle later after its shift
than at 1.0 GHz, which no rule of this note counts. The idle slots of the
table under Ordering and conflicts hold in the grade as they stand: 0 at a
bank exchange, 256 for a ``LOAD_B`` of 256 beats and 32 for a ``DRAIN``.
