Requantization ECO
==================

The requantization change of the specification moves the pair byte from
round half up, saturated to [-128, 127], to round half to even, saturated to
[-127, 127]. We make it as an ECO on the signed-off partition. The frozen
RTL, tests and scripts stay as they are, so that make still rebuilds the
signed-off database. The RTL, model, specification and test changes are one
patch, ``eco/requant.patch``, which ``eco/eco.mk`` applies with
``patch -p1`` to a copy of the committed tree in ``build/eco/src``.

Only ``piu_requant`` changes in the design. Every byte of the pair section
leaves that module, the defined byte of infinite and NaN inputs included,
so no other module sees the change.

What changes in piu_requant
---------------------------

The module takes ``y`` (binary32) from the fused multiply-add register and
registers one byte a cycle. Its arithmetic works on the magnitude:

* ``halves`` is ``floor(2|y|)``, 9 bits, for ``|y|`` from 1/2 to just below
  256 (exponent field 126 to 134). ``halves[0]`` is the half bit and
  ``halves[8:1]`` the integer part.
* ``remainder`` is set when any significand bit below the half bit is set.
* ``saturate`` is set for an exponent field of 135 or more (``|y| >= 256``,
  infinities and NaNs included), ``tiny`` below 126 (``|y| < 1/2``, zero
  included).
* ``magnitude = halves[8:1] + round_up``, 9 bits.

========================  ====================================  ========================================
Signal                    Before                                After
========================  ====================================  ========================================
``round_up``              ``halves[0] & (~sign | remainder)``   ``halves[0] & (halves[1] | remainder)``
negative saturation       ``saturate | magnitude > 128``        ``saturate | magnitude > 127``
negative saturated byte   ``8'h80`` (-128)                      ``8'h81`` (-127)
positive saturation       ``saturate | magnitude > 127``,       unchanged
                          byte ``8'h7F``
defined byte              0 for ``in_special`` or NaN ``y``     unchanged
========================  ====================================  ========================================

Before the change a tie rounded away from zero for a positive ``y`` and
toward zero for a negative one. After it a tie rounds to the even magnitude,
which does not depend on the sign. The saturation is then symmetric, so the
byte is ``sign ? -min(magnitude, 127) : min(magnitude, 127)``, with
``saturate`` counting as a magnitude above 127, whenever it is not the
defined byte.

=================  =========  =============================================
Register           Width      Change
=================  =========  =============================================
``out_byte``       8          next state of bit 0 only (see below)
``out_special``    1          none
``out_tag``        tag        none
``out_valid``      1          none
=================  =========  =============================================

No register is added or removed, the clock gate and its enable stay as they
are, and the latency stays one cycle (``REQUANT_LATENCY``).

The new byte differs from the old one in bit 0 alone. A tie whose upper
neighbour is odd (0.5, 2.5, -1.5) went up to that odd integer and now goes
down to the even one, which clears bit 0. A ``y`` below -127.5 gave -128
(``8'h80``) and now gives -127 (``8'h81``), which sets it. Near the ends of
the range the two effects meet saturation: 127.5 gives 127 by both rules,
and -127.5 gives -127 by both, because the even neighbour -128 saturates.
Over all 2**32 values of ``y`` bits 7 to 1 never differ, and bit 0 differs
for 1,015,087,231 of them (run record Requantization ECO bench, exhaustive
sweep): it is set for the 1,015,087,104 encodings from
``0xC2FF0001`` (just below -127.5) to ``0xFF800000`` (``-inf``), and cleared
for 127 ties (64 positive from 0.5 to 126.5, 63 negative from -1.5 to
-125.5).

Cases
-----

The table gives ``y``, its encoding, ``halves`` and ``remainder`` where
they decide, and the byte before and after the change. One ulp is that of
``y``'s binade (2**-17 around 127.5).

=================  ============  ======  =====  ======  =====  =================
``y``              Encoding      halves  rem.   Before  After  Note
=================  ============  ======  =====  ======  =====  =================
0.5                ``3F000000``  1       0      1       0      changes
-0.5               ``BF000000``  1       0      0       0
1.5                ``3FC00000``  3       0      2       2
-1.5               ``BFC00000``  3       0      -1      -2     changes
2.5                ``40200000``  5       0      3       2      changes
3.5                ``40600000``  7       0      4       4
-2.5               ``C0200000``  5       0      -2      -2
-3.5               ``C0600000``  7       0      -3      -4     changes
6.5                ``40D00000``  13      0      7       6      changes
7.5                ``40F00000``  15      0      8       8
14.5               ``41680000``  29      0      15      14     changes
15.5               ``41780000``  31      0      16      16
30.5               ``41F40000``  61      0      31      30     changes
31.5               ``41FC0000``  63      0      32      32
62.5               ``427A0000``  125     0      63      62     changes
63.5               ``427E0000``  127     0      64      64
126.5              ``42FD0000``  253     0      127     126    changes
127.5 - ulp        ``42FEFFFF``  254     1      127     127
127.5              ``42FF0000``  255     0      127     127
127.5 + ulp        ``42FF0001``  255     1      127     127
128.5              ``43008000``  257     0      127     127
255.5              ``437F8000``  511     0      127     127
-125.5             ``C2FB0000``  251     0      -125    -126   changes
-126.5             ``C2FD0000``  253     0      -126    -126
-127.5 + ulp       ``C2FEFFFF``  254     1      -127    -127
-127.5             ``C2FF0000``  255     0      -127    -127
-127.5 - ulp       ``C2FF0001``  255     1      -128    -127   changes
-128               ``C3000000``  256     0      -128    -127   changes
-128.5             ``C3008000``  257     0      -128    -127   changes
-129.5             ``C3018000``  259     0      -128    -127   changes
-255.5             ``C37F8000``  511     0      -128    -127   changes
-256               ``C3800000``  --      --     -128    -127   saturate, changes
0.5 - ulp          ``3EFFFFFF``  --      --     0       0      tiny
-0.5 - ulp         ``BF000001``  1       1      -1      -1
+0                 ``00000000``  --      --     0       0      tiny
-0                 ``80000000``  --      --     0       0      tiny
2**-20             ``35800000``  --      --     0       0      tiny
-2**-20            ``B5800000``  --      --     0       0      tiny
``+inf``           ``7F800000``  --      --     127     127    saturate
``-inf``           ``FF800000``  --      --     -128    -127   saturate, changes
NaN                ``7FC00000``  --      --     0       0      defined byte
=================  ============  ======  =====  ======  =====  =================

The ties cover every rounding position, from the half bit at the hidden bit
(``|y|`` in [1/2, 1)) to the half bit at significand bit 15 (``|y|`` in
[128, 256)), with even and odd integer parts at each position from [2, 4)
up. The ``requant`` test set holds every one of them with both signs. A ``y`` of exactly 0, of either sign, is tiny and gives 0 by both
rules, and so does an exact zero that ``C`` cancels. With ``in_special``
set (an infinite or NaN ``SCALE``, row scale or row bias) the byte is 0
whatever ``y`` is, and a NaN ``y`` gives 0 too. Both set ``out_special`` as
before. An infinite ``y`` from finite inputs saturates, to 127 or now -127,
and leaves ``out_special`` clear.

Cells the change reaches
------------------------

After synthesis ``piu_requant`` holds 279 cells (11 flip-flops and a clock
gate among them), and 300 in the routed partition with the buffers of
placement and repair. The partition has 57,419 cells, so the 2% limit of
the ECO is 1,148 cells.

Since only the next state of ``out_byte[0]`` changes, the smallest patch we
found is one rewired pin and two cells. The names are those of the
synthesized and the routed netlist, which agree inside ``u_requant``:

* The sign enters the cone of ``~sign | remainder`` at one pin, ``B`` of
  ``u_requant/_379_`` (AOI21), through ``u_requant/_100_`` (the inverted
  sign). Moving that pin to ``u_requant/_137_`` (``halves[1]``) turns the
  cone into ``halves[1] | remainder``, which is the new ``round_up``. The
  84 cells of the synthesized module between that pin and the ``out_byte``
  registers keep their places and change their function. ``_100_`` keeps
  its other nine loads.
* With the new ``round_up`` the netlist computes bits 7 to 1 of the new
  byte, and bit 0 still misses the negative saturation, where it gives
  ``8'h80``. After the rewire ``u_requant/_206_`` is
  ``sign & (saturate | magnitude > 127)``, and ``u_requant/_265_`` is the
  inverted ``defined``, so the D pin of ``out_byte[0]_reg`` takes
  ``_016_ | (_206_ & _265_)``: a spare AOI22 (``A1 = _206_``,
  ``A2 = _265_``, ``B1 = B2 = _016_``) and a spare INV after it.

Three instances change, one rewired and two added, which is 0.005% of
57,419. All are inside ``u_requant``, and the two added ones are of the
spare types placed beside the requantizer. The physical ECO may instead
replace the requantizer's gates by those of the resynthesized module, which
stays well within the limit (about 300 cells, 0.5%). Either netlist must
pass equivalence with the patched RTL at sign-off.

We checked the small patch in two ways (run record Requantization ECO
bench). The synthesized module with the patch was simulated for every one of
the 2**32 values of ``y`` with ``in_special`` low, and for one value in 4,096
with it high, against the new rule, with no miss. The routed netlist with
the same edits, which has no placement for the two new cells, passed the
patched bench.

Timing of the requantization stage
----------------------------------

The stage is one cycle, from the ``fma_y`` register to ``out_byte``, and
ends at cycle 15 of the 21-cycle depth. The ECO adds no register, so the
depth of every pair stays at the measured 19 cycles. The figures below come from our own
OpenSTA session on the routed partition of the clean-2 run with its
extracted parasitics and the func constraints, not from sign-off. The
patched figures have no parasitics for the two new nets and the moved pin,
so they are estimates.

=========================  =========  ==================  =================
Endpoint (func)            Check      Signed-off netlist  With the patch
=========================  =========  ==================  =================
``out_byte[0]``            setup, SS  251.1 ps            76.6 ps
``out_byte[7:1]``, worst   setup, SS  237.2 ps (bit 5)    100.7 ps (bit 5)
``out_byte[0]``            hold, FF   45.4 ps             28.5 ps
``out_byte[7:1]``, worst   hold, FF   31.0 ps (bit 7)     31.0 ps (bit 7)
=========================  =========  ==================  =================

Before the patch the sign reaches ``_379_`` at 524.6 ps of the SS clock.
``halves[1]`` comes out of the shifter at 716.9 ps, so the paths through
``_379_`` start about 190 ps later, and the two cells on ``out_byte[0]``
add 46.8 ps. The stage keeps 76.6 ps of setup slack at
SS in this estimate.

The two cells are the spares ``spare_0_5`` (AOI22x1) and ``spare_0_4``
(INVx2) beside the requantizer, about 56 um from ``out_byte[0]_reg``, so the
new D net carries the wire that ``_016_`` has today. With 5.7 fF on that
net the estimate is 61.7 ps of setup at SS on bit 0 (98.2 ps on bit 5) and
36.5 ps of hold at FF, the two cells adding 63.6 ps. The review of this plan
found this and the rule for an infinite input with an infinite ``y``
(design review S5).

What is not covered here
------------------------

* The physical ECO itself (spare mapping, routing, extraction) and its
  sign-off, with equivalence against the patched RTL, the ``[frozen]``
  checks and timing in both modes, are the work of the ECO script and its
  configuration.
* Mutants and coverage were not run on the patched RTL, so it is not known
  whether a mutant of the new ``round_up`` or saturation lines survives.
* The patched bench was run on netlists with our own Verilator build (cells
  from the typical Liberty, no delays), not by the sign-off command's gate
  simulation.
