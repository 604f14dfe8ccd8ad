Undecided points of the RTL check
=================================

CFT is one flat ASAP7 block of about 94,000 placed cells. Sign-off's ``rtl``
check compares its final netlist with the RTL register by register, and the
points that it cannot prove rest on 64 random runs of 20,000 cycles. It is
the longest check of a sign-off run (runs/release_runs.rst). This record lists
the undecided points of one run of the check alone and describes what in the
netlist makes them hard to prove. It is input for the synthesis of the next
derivative. The project's synthesis is not changed by it.

The run
-------

The check ran alone on ``build/cft/final.odb`` (sha256 ``2dafb277...``, with
``build/cft/synth.v`` at ``7c090efd...``), at low priority on 3 threads, from
the working tree at commit 1d3bd66. The RTL in the working tree is that of the
commit, while some flow files carried uncommitted changes during the build.
The output folder was one of its own, so the build's sign-off folder was not
touched::

   nice signoff run signoff/cft.toml --only rtl -j 3 --out <own folder>

It started at 23:33 UTC and ended after 70 min 32 s. The check itself took
4,230 s. The check's line, its note on the random part and the verdict line::

   PASS  rtl          7 of 7 items passed, 4230 s
           note: not a full proof: 199 of 52383 compare points rest on 20000 random cycles (context_pipeline.ram.ram/ren_in, context_pipeline.bad_ahead, context_pipeline.open_ahead and 196 more)
   SIGNOFF PARTIAL cft (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The report gives 16,266 of 16,464 registers' next states proved, 2,516 of
2,517 macro inputs proved, all 548 outputs, clocks and resets proved, and
0 differences in 64 random runs of 20,000 cycles.

Undecided points by group
-------------------------

The points file holds 199 lines, 198 registers and 1 macro input. The check
names registers as the RTL does, so ``in_buffer.codes[47:0]`` are the flops
``in_buffer.entry[0..2].code_reg[15:0]`` of the netlist.

.. list-table::
   :header-rows: 1

   * - Group
     - Undecided points
     - Points in the file
   * - Payload CRC-16, queue entries
     - 48
     - ``in_buffer.codes[0]`` to ``[47]``
   * - Payload CRC-16, header stage
     - 16
     - ``header.payload_code_2[0]`` to ``[15]``
   * - Beat CRC-32
     - 32
     - ``egress.trailer_part[0]`` to ``[31]``
   * - New header's CRC-16
     - 16
     - ``egress.header[112]`` to ``[127]``, the code bytes only
   * - Forwarded context fields
     - 80
     - every bit of ``context_pipeline.fill_ahead``, ``start_ahead``,
       ``read_row_ahead``, ``read_offset_ahead``, ``open_ahead``,
       ``bad_ahead``, ``destination_ahead`` and ``template_ahead``
   * - Context macro read enable
     - 2
     - the macro input ``context_pipeline.ram.ram/ren_in`` and the clock gate
       ``context_pipeline.ram.read_clock_gate.gate``
   * - Pointer-stage results
     - 5
     - ``header.op_accept``, ``op_charge``, ``op_drop_header``,
       ``op_drop_map``, ``op_drop_payload``
   * - All
     - 199
     -

The five pointer-stage results read the header check, as the forwarded fields
and the read enable do.

The registers in the RTL
------------------------

The CRCs are built by ``cft_crc``, which forms each code bit as the parity of
a fixed set of data and state bits (bytes in increasing index, most
significant bit first).

- In ``in_buffer.codes``, each of the three queue entries loads ``port_code`` on
  its own gated clock when a cell is pushed into it. ``port_code`` is the
  CRC-16 with polynomial 0x1021 and initial value 0xFFFF over the 54 payload
  bytes ``port_data[495:64]`` (432 bits). Each code bit is the parity of 197 to
  230 data bits.
- ``header.payload_code_2`` loads ``head_code`` when a cell is taken.
  ``head_code`` bypasses the queue while it is empty. It is ``port_code`` when
  ``count`` is zero, and else the entry that ``read_pointer`` selects.
- ``egress.trailer_part`` loads the CRC-32 (polynomial 0x04C11DB7, initial
  value 0) of the 512 bits of ``code_data``. Each bit is the parity of 239 to
  271 data bits. The fold across the four beats is in ``code_state``.
- ``egress.header[127:112]`` holds ``header_code``, the CRC-16 (0x1021,
  initial 0xFFFF) of the 14 header bytes. Of the 112 bits, 71 come from the
  ready queue's head (``scheduler.head``), 16 are the context's sequence
  number, which a 24-way select by ``head_context`` picks from
  ``egress.sequence_slot[*].sequence_number``, and 25 are zero. The RTL forms
  the sequence number's share apart and adds it last, since the select makes
  it late. Each code bit is the parity of 28 to 41 field bits and 7 to 12
  sequence bits.
- The read enable of the context macro is ``checked``, that is ``cell_valid``
  and ``header_ok_2``. The header check ``header_ok_2`` asks that the CRC-8
  (polynomial 0x07, initial value 0) of ``header_2[55:0]`` equal the received
  byte ``header_2[63:56]``, and that the length ``header_2[21:16]`` be 1 to
  54. Each of the eight check bits is the parity of 26 to 32 bits. The same
  net enables the macro's read clock gate and the clock gate ``ahead_gate`` of
  the forwarded fields.
- The 80 ``*_ahead`` flops load, on that gated clock, the per-context flops
  of the context that the map macro's output ``read_data[52:48]`` names, a
  24-way select. Two forwards sit in front of the select. A read pointer
  written on the same edge (``previous_pointer`` and ``read_address ==
  previous_context``) gives ``read_row_ahead`` the row ``previous_split ?
  link_next : link_row`` and ``read_offset_ahead`` the sum
  ``previous_base_offset + previous_split_step``. A flush that closes the same
  context on that edge (``flush_close`` and ``read_address ==
  closing_context``) clears ``fill_ahead`` and ``bad_ahead``.
- The pointer-stage results decide from ``header_ok_2``, the map word and
  ``payload_ok`` (``payload_code_2 == payload_expected_2``) whether a cell is
  accepted, dropped or charged.

The cones in the netlist
------------------------

Figures are of ``build/cft/synth.v``, measured from each flop's D pin back to
flops, macro outputs and ports. Depth counts logic cells and leaves out
buffers and inverters. XOR counts XOR2 and XNOR2 cells together.

.. list-table::
   :header-rows: 1

   * - Netlist register
     - Bits
     - Cone cells per bit
     - XOR cells per bit
     - Depth
     - Undecided points
   * - ``in_buffer.entry[0..2].code_reg``
     - 48
     - 219 to 263
     - 196 to 229
     - 9
     - 48
   * - ``header.payload_code_2_reg``
     - 16
     - 247 to 292
     - 196 to 229
     - 10
     - 16
   * - ``egress.trailer_part_reg``
     - 32
     - 357 to 407
     - 238 to 270
     - 9
     - 32
   * - ``egress.header_reg[127:112]``
     - 16
     - 444 to 696
     - 34 to 51
     - 10 to 12
     - 16
   * - ``egress.header_reg``, other bits
     - 87
     - 1 to 101
     - 0
     - 0 to 6
     - 0
   * - ``context_pipeline.*_ahead_reg``
     - 80
     - 122 to 159
     - 0 to 7
     - 6 to 7
     - 80
   * - Read enable (``ren_in``, both clock gates' enable)
     - 1 net
     - 145
     - 128
     - 10
     - 2
   * - ``header.op_*_reg`` (the five above)
     - 5
     - 150 to 178
     - 128 to 144
     - 10 to 11
     - 5

The three queue entries' D pins share one net for each code bit, so the 48
points have 16 distinct cones. The union of the payload CRC's cones holds
1,566 XOR cells, that of the beat CRC 3,544, that of the header code 331 and
the header check 128. Together these are 5,569 of the design's 6,432 XOR
cells. The ``*_ahead`` cones are 24-way selects of AND-OR form. Their few XOR
cells are the 5-bit address compares of the forwards and the offset adder.
Their clock gate's enable is the read enable, so the next state of each, taken
with its enable, holds the header check's 145 cells.

In the final netlist, written from ``build/cft/final.odb``, the XOR cells of
every group are the same in number and the depth is unchanged. Buffers raise
the cells per bit (353 to 451 for the queue entries' codes, 495 to 569 for
``trailer_part``). The gate ``ahead_gate`` is split into seven ICG cells there,
on five buffered copies of the enable, and ``ren_in`` reads another copy.

In ``synth.v``, every register, clock gate and macro input whose D cone or
clock-gate enable holds XOR cells of one of the four trees is in the points
file, apart from the clock gate ``ahead_gate`` itself, whose 80 flops are
listed. All 199 points are of that kind, so no other point was left to the
random runs.

How ABC rebuilt the XOR trees
-----------------------------

The flow synthesizes the flat design and maps it with ABC for delay
(``abc_speed.script``, five rounds of choices, SOP balancing and delay
mapping). To see what that changed, the CRC modules were also taken alone through the
generic steps of ``flow/synth.tcl`` that come before ABC. The generic network
is the RTL's trees with a few identical pairs merged. The last column counts
netlist XOR cells whose parity (the set of leaf bits it sums) is also the
parity of a node of the generic network.

.. list-table::
   :header-rows: 1

   * - Tree
     - XOR2 as written
     - Generic network
     - Netlist (XNOR among them)
     - Netlist nodes in more than one bit
     - Netlist nodes also in the generic network
   * - Payload CRC-16
     - 3,376
     - 2,407
     - 1,566 (1,403)
     - 1,224 of 1,550, up to 11 bits
     - 122, of 2 to 8 inputs
   * - Beat CRC-32
     - 7,957
     - 4,888
     - 3,544 (3,203)
     - 2,659 of 3,509, up to 15 bits
     - 357, of 2 to 7 inputs
   * - Header CRC-16
     - 667
     - 481
     - 331 (305)
     - 185 of 331, up to 8 bits
     - not measured (the sequence terms enter as selects)
   * - Header check, CRC-8 and compare
     - 216
     - 183
     - 128 (117)
     - not measured
     - 4, of 2 and 3 inputs

What the netlist shows, group by group:

- The CRC trees of the payload and the beat are pure XOR2 and XNOR2 cells with
  a few buffers and inverters, with no AOI forms. ABC has shared subterms
  across the code bits, so that 79% of the payload tree's inner nodes and 76%
  of the beat tree's feed several bits. Their parities rarely exist in the
  RTL's trees, and none of more than 8 inputs does. Each code bit is a single
  cone of 200 to 270 inputs whose inner signals above 8 inputs have no
  counterpart in the RTL. Both trees are 9 XOR levels deep, as are the generic ones.
  Nine levels is the least for 271 inputs and one more than the least for
  230.
- XNOR cells outnumber XOR cells about nine to one in these trees. Every
  flop is a DFFHQN (SDFH after the scan swap) with only a QN output, so each
  leaf is read in complement, and the mapper absorbs that in the choice of
  XNOR2 or XOR2.
- ``payload_code_2`` has the whole payload tree, since the netlist computes
  ``port_code`` once and feeds both the entries and the bypass. The select in
  front of it is in AO221, OA21 and AOI21 form and adds about 30 cells per
  bit.
- In the header code, the RTL's split into the fields' share and the
  sequence number's share is gone. 139 of the 331 XOR cells sum both kinds of
  terms, and only 4 hold sequence terms alone. The 16 sequence selects enter
  the tree through AO32, OA21, NOR2, AOI22 and OR2 cells, several of them in
  complement. Sequence terms enter 3 to 6 XOR levels below the output, field
  terms 3 to 9.
- In the header check, the eight check bits of the RTL exist nowhere in the
  netlist. 35 of its 128 XOR cells sum bits of the received byte
  ``header_2[63:56]`` with data bits, so the compare has been folded into the
  parity trees, and the final AND is in OR3, NAND3, AO221 and AOI211 cells.
  Only 4 XOR cells compute a parity that the RTL also has. Each of the 87
  points that read the header check depends on an AND of eight such parity
  compares, not on a single parity.
- Other cones with large XOR trees were proved, for example the trailer bytes
  of ``egress.beat_slice[7].skid_part`` (141 to 229 XOR cells per bit, over at
  most 57 register bits, through the CRC rewind) and ``egress.code_state``
  (10 to 20 per bit). The undecided cones are either parities of 200 to 270
  inputs or a compare folded into parity trees.

They resemble the case of "An Equivalence Check on a Multiplier" in
"Combinational vs Sequential Equivalence", the same function in two unlike
structures with no inner signals in common at which a proof could cut. The
registers themselves are matched, so each point is a combinational question
between matched registers ("Combinational Equivalence of RTL and Netlist",
sections "Matched registers" and "Cones between key points", and "Sequential
equivalence checking", section "Variants", on equivalence with a register
correspondence). None of the groups is retimed or recoded.

State that the netlist holds differently
----------------------------------------

- ``egress.header`` has 128 flops in the RTL and 103 in the netlist. The 25
  bits that always load zero have no flop.
- Two terms of the header code, ``scheduler.head[63:62]`` (``head_bad`` and
  ``head_short``), are flops named ``egress.head_bad_reg`` and
  ``egress.head_short_reg``, after the egress port that reads them.
- With 24 contexts and 5-bit addresses, the RTL's selects of the ``*_ahead``
  fields and of the sequence number are out of range for addresses 24 to 31
  and give X there. The netlist's selects give 0 for those addresses, apart
  from bits that the read-pointer forward supplies. The synthesis script sets
  undefined values to zero before ABC.
- The other leaves of these cones (``port_data``, ``count``,
  ``read_pointer``, ``code_data``, ``header_2``, the per-context flops) are
  flops of the same names and encoding as in the RTL.

Suggestions for the next derivative's synthesis
-----------------------------------------------

These are suggestions only. None was tried.

- Keep the CRC XOR trees as written. Mapping the XOR cells of the
  ``cft_crc`` instances directly to XOR2 and XNOR2 cells, without ABC's
  restructuring, would keep the per-bit trees of the generic network. The
  generic trees have the same 9 XOR levels as the netlist's, at about 840
  more XOR cells for the payload CRC and 1,340 more for the beat CRC. Their
  timing was not checked.
- Keep the nets that the RTL names between the trees and their readers, that is
  ``hec`` before the compare, ``header_ok_2`` or ``checked`` as the single
  source of the read enable, and ``entry_code`` and ``sequence_code`` apart
  in the header code. A ``keep`` on these nets before ABC would give the proof
  points that exist in both designs, and the header code would then add the
  late sequence share last, as the RTL intends.
- Keep the forwarded ``*_ahead`` registers as separate named cells with their
  enable from that one named net. Their own select cones hold no XOR tree,
  and what they share with the other points of the header check is the
  enable.
- Keep the register names of ``scheduler.head[63:62]``, and keep or list the
  25 constant flops of ``egress.header``, so that every register pairs by its
  RTL name.

Not done
--------

The synthesis was not changed and no suggestion was tried in a synthesis run.
No per-point proof time was measured. Of the check's working files, only
``points.txt``, ``report.json`` and the final netlist written from the
database were read. The proved cones with
XOR trees were compared by size and inputs only. The run's memory was not
recorded. Only this one run of the check was made, on the database named above.
