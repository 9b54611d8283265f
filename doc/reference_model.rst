Cumin-LDPC reference model
==========================

The reference model is a bit-exact Python description of the decoder of
*Cumin-LDPC specification*. The same package builds the code, checks it against
the schedule, writes the code tables into ``rtl/code_rom.sv`` and writes the
test cases in ``tests/cases``. It needs Python 3.11 and numpy, and every run is
deterministic.

================================  ================================================================
Command                           Use
================================  ================================================================
``python3 -m model.code``         builds the code, ``--check`` runs the code and schedule checks
``python3 -m model.gen_rom``      writes ``rtl/code_rom.sv``, ``--check`` reads it back in Icarus
``python3 -m model.gen_cases``    writes the test cases, ``--check`` decodes them again
``python3 -m model.fer``          frame error rates of the fixed-point and exact decoders
================================  ================================================================

Every ``--check`` exits with a nonzero status on a failure, and so does a check
that cannot run (a missing tool, file or constant, or an unparsed line).

Code
----

The shift differences are

    d = 0, 8, 9, 10, 11, 16, 19, 25, 35, 42, 43, 48, 50, 56, 57, 59

for columns 0 to 15, with s[0][c] = 0 and s[1][c] = d[c]. Five of them are
0 mod 8, three are 1, three are 2 and five are 3. A layer-0 check i meets the
layer-1 check i - d[c] in column c, so an 8-cycle is a solution of
d[a] - d[b] = d[e] - d[c] over distinct pairs of columns. Their number is 16
times the sum of N(N - 1) over the multiplicities N of the pairwise differences
mod 64. A local search over the 32 values with residues 0 to 3 mod 8 found no
sum below 920 in 300 seeded restarts, and ``--search`` repeats the restart
that gave the chosen set.
The largest multiplicity of one difference is 8.

The 2,048 labels start from a seeded random draw. A min-conflict search then
changes one label at a time until no 8-cycle is singular, that is, until the
two perfect matchings of every cycle have different label products. Every
symbol has degree 2, so a codeword of weight 2, 3 or 5 would need a 4-cycle and
one of weight 4 a singular 8-cycle. The minimum distance is therefore at
least 6. All fifteen labels occur, and each check unit sees all fifteen in each
layer.

The encoder reduces the 128 x 1,024 parity-check matrix over GF(16), taking
pivots from the last column backward. The rank is 128, so the code has
dimension 896 (rate 7/8 exactly). The parity symbols are the pivot columns, and
the encoder handles a lower rank in the same way.

Checks
------

``python3 -m model.code --check`` gives:

==================  ======================================================================
Check               Result
==================  ======================================================================
shifts              d distinct, every d[c] mod 8 in {0, 1, 2, 3}
connected           one component of 128 checks and 1,024 symbols
four_cycles         0 4-cycles
eight_cycles        14,720 8-cycles, none singular
labels              15 labels, 15 in every unit and layer
lanes               every edge of a group sits in lane (u + k) mod 8 at one address
read_after_write    fewest spare cycles 0 at MAX_COMMAND_DELAY = 87, 49 at COMMAND_DELAY = 38
encoder             8 random codewords with zero syndrome
==================  ======================================================================

The read-after-write check simulates three layers of commands (k = 0, 1, 2)
with a layer gap of LAYER_GAP cycles, sixteen cycles per group slot and edge c
in cycle c of its slot. For every symbol it compares the write command of
layer k, issued the command delay after its read, with the read command of
layer k + 1, which must come strictly later. Spare cycles are the read cycle
minus the write cycle minus one, and both layer 0 to 1 and layer 1 to the next
iteration's layer 0 are checked. The delays are read from ``rtl/ldpc_pkg.sv``.
A group of one layer meets groups up to three slots away in the next, so an
edge of such a pair has exactly 0 spare cycles at the largest delay of 87, as
the schedule intends.

The checks were seen to fail on bad inputs:

- ``--shifts`` with d[15] = 60 (residue 4) fails the shift check and the
  read-after-write check (64 cycles short at 87),
- ``--shifts`` with d[15] = d[14] fails the 4-cycle check (64 4-cycles),
- ``--force-singular`` sets one label so that an 8-cycle is singular, and the
  8-cycle check reports 4 singular cycles.

Code ROM
--------

``rtl/code_rom.sv`` is combinational. For a layer, a group slot and a column
it gives the group of the slot, s[layer][column] and the labels of the eight
units, unit u in bits [4u+3:4u]. ``python3 -m model.gen_rom --check``
simulates all 256 entries in Icarus and compares them with the model. It
failed on a copy with one label digit changed. The module also passes
``verilator --lint-only -Wall`` and synthesizes in yosys through
``read_slang``, where the label table maps to about 2,100 generic gates.

Decoder
-------

``model/decoder.py`` follows the sections "Numbers and messages", "Layered
decoding", "Early stop and iteration limit" and "Configuration word" of the
specification. A layer is computed as one numpy step over its 64 checks,
because the checks of a layer share no symbol. A codeword decodes in 0.03 to
0.2 s.

- The old message rebuilt from a record is compared with the message added
  from that record one iteration earlier, for every edge, and a difference
  raises an error. It fired when OFFSET was changed between iterations.
- ``decode(..., pair_offset=True)`` applies the PAIR_OFFSET field as
  Q' = min(Q + PAIR_OFFSET, 63) ahead of min(S, Q'). It is off by default,
  because this revision leaves the field unread.
- The saturation of posterior costs at 63 never acts. A posterior cost is a
  clipped variable-to-check cost (at most 31) plus a check-to-variable cost (at
  most 31), so it stays at or below 62.

The floating-point reference runs the same schedule and merge rule with exact
costs, no clip, no saturation and a sorter that starts at infinity. Its offset
is given in LLR units.

Channel
-------

Code bit 4x + j, bit j of symbol x with value b, is sent as 1 - 2b over an
AWGN channel of variance sigma^2 = 1 / (2 R Eb/N0) with R = 7/8, so Eb/N0 is
per information bit. The received y gives LLR_b = 2y / sigma^2. The hard decision of a symbol is the bitwise hard decision, and::

    c[delta] = min(31, floor(1.5 * sum of |LLR_b| over the bits b set in delta + 0.5)).

The scale of 1.5 puts a one-bit deviation near 13 and a two-bit deviation near
25 at 3.8 dB, inside the 5-bit range. Scales from 1.0 to 2.0 gave the same
frame error rate within the noise of 300 codewords at 3.8 dB, and a scale
of 3.0 did clearly worse at 3.9 dB.

Frame error rate
----------------

The table comes from::

    python3 -m model.fer --ebn0 3.6 3.8 4.0 4.2 --count 300 --seed 1 \
        --config 0x08 0x00 0x10 0x48 0x88 --exact-offset 0 0.6667

with MAX_ITER = 8 and 300 codewords per point, each decoded by every variant on
the same noise. The first figure is the frame error rate, and the figure in
parentheses the mean iterations used.

======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Eb/N0   0x08 (default)  0x00            0x10            0x48            0x88            exact, 0        exact, 0.67
======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
3.6 dB  0.473 (6.80)    0.583 (7.11)    0.577 (7.18)    0.470 (6.83)    0.797 (7.66)    0.530 (6.96)    0.437 (6.62)
3.8 dB  0.120 (5.34)    0.210 (5.70)    0.160 (5.83)    0.150 (5.41)    0.707 (7.48)    0.200 (5.45)    0.093 (5.14)
4.0 dB  0.030 (4.11)    0.063 (4.40)    0.053 (4.56)    0.047 (4.24)    0.837 (7.62)    0.040 (4.21)    0.023 (4.05)
4.2 dB  0.003 (3.33)    0.007 (3.40)    0.003 (3.52)    0.007 (3.43)    0.950 (7.84)    0.003 (3.29)    0.003 (3.26)
======  ==============  ==============  ==============  ==============  ==============  ==============  ==============

- The default word (OFFSET 1, CLIP 31) is the best fixed-point setting
  tried. It beats the exact decoder without offset and is slightly behind the
  exact decoder with the matching offset of 1 / 1.5.
- OFFSET 0 and OFFSET 2 lose up to 0.1 dB.
- CLIP 15 (0x88) fails more often as Eb/N0 rises, because the channel costs
  grow past the clip and the variable-to-check messages lose them. CLIP 15 and
  11 are useful only with a smaller cost scale.
- The three-iteration codeword of the throughput figure corresponds to about
  4.2 dB.

The run took 268 s on three processes.

Test cases
----------

``python3 -m model.gen_cases`` writes four files per case. They hold
hexadecimal lines only, because comments in ``$readmemh`` files are not read
the same way by every simulator.

- NAME.llr.hex has 256 lines per codeword of 79 digits, one LLR beat
  (llr_data[315:0]) each, with symbol 4b + j of beat b in bits [79j+78:79j].
- NAME.dec.hex has 64 lines per codeword of 16 digits, the expected
  dec_data[63:0] of each beat, with symbol 16b + j in bits [4j+3:4j].
- NAME.status.hex has one line per codeword of 4 digits. Bits [15:8] are the
  layers processed (k + 1) and bits [7:0] the expected dec_status (bit 5
  converged, bits 4:0 iterations used).
- NAME.cfg.hex has one line per codeword of 4 digits. Bits [15:8] are MAX_ITER
  and bits [7:0] CN_CONFIG, to be programmed before the codeword is sent.

=========  =========  ==================================================================================
Case       Codewords  Contents (status line / cfg line)
=========  =========  ==================================================================================
smoke      4          3.9 dB, 3 to 8 iterations: 0824/0808, 0a25/0808, 0623/0808, 1028/0808
workload   16         4.1 dB, every one converged in the sixth layer, so in 3 iterations that run all six
                      layers (0623), default CONFIG; the throughput figure and the activity for power
                      come from its run
labels     4          3.9 dB, the converged codewords of 24 with the most own-edge pair events:
                      0c26, 0d27, 0a25, 0b26, default CONFIG
layers     4          noiseless (stop after k = 1, 0221), last change in layer 0 (0422), last change in
                      layer 1 (0523 and 0322)
limit      3          MAX_ITER 2 and 3 without convergence (0402/0208, 0603/0308), MAX_ITER 0 taken as 1
                      (0201/0008)
config     8          4.6 dB, MAX_ITER 5, OFFSET n and CLIP n mod 4 for n = 0 to 7, PAIR_OFFSET 1 to 7:
                      0422/0504, 0623/0549, 0a05/0597, 0a05/05dd, 0623/0522, 0a25/056c, 0a05/05b6, 0a05/05fc
resets     6          4.8 dB, 2 iterations each (0322 or 0422), default CONFIG
=========  =========  ==================================================================================

- An own-edge pair event is an edge and deviation for which a pair that uses
  the edge's own smallest cost, on two distinct edges, is cheaper than the
  correct merge result. The labels case holds 30,029 of them, and in its
  codewords every label meets a variable-to-check message with a nonzero hard
  decision and a check-to-variable message with a nonzero hard decision.
- Six of the eight config codewords decode differently when PAIR_OFFSET is
  applied, so the case detects a design that reads the field.
- Every converged codeword is the codeword that was sent.
- The 45 codewords take about 57,000 cycles of RTL simulation at 256 cycles of
  load and 136 per layer.

``python3 -m model.gen_cases --check`` reads the files back, decodes the LLR
lines again with their configuration and compares the decisions and status.
It failed when one status line was changed. Writing the cases takes 15 s and
checking them 8 s. The code check takes 4 s, most of it the label search.
