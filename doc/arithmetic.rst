Pair arithmetic
===============

Each output byte of the pair section is a requantized, corrected dot product of
two rows of one sample. This note fixes every operation and every rounding
point, so that the reference model and the RTL give the same byte for every
input. The model in ``model/piu_model.py`` follows it step by step.

Values
------

Element ``q`` of row ``r`` stands for ``s_r * q + b_r``. For the anchor row
``a`` and the streamed row ``b`` of a pair the exact value is

.. code-block:: text

   y = os * (sa*sb*D + sa*bb*Ra + sb*ba*Rb + 64*ba*bb)

where ``D`` is the integer dot product of the two rows, ``R`` a row sum, and
``os`` the programmed requantization scale (register ``SCALE``).

========  ==========================  ==================================
Symbol    Format                      Source
========  ==========================  ==================================
``q``     int8, or int4 extended      ingress data, per row format
``s, b``  FP16 (binary16)             sideband of the row's first beat
``R``     14-bit two's complement     sum of the row's 64 elements
``D``     22-bit two's complement     sum of 64 products ``qa*qb``
``os``    FP32 (binary32)             ``SCALE`` as held by the sample
========  ==========================  ==================================

An int4 element is sign-extended to int8 before it is multiplied, summed or
sent out, so ``R`` lies in [-8192, 8128] and ``D`` in [-1040384, 1048576].

Operations
----------

We use three operations on binary32 values. Each computes the exact result
and rounds it once.

``mul(x, y)``
   The product, rounded to binary32.

``add(x, y)``
   The sum, rounded to binary32.

``fma(p, d, c)``
   ``p*d + c`` for a binary32 ``p`` and ``c`` and an integer ``d``, computed
   exactly and rounded once to binary32.

Rounding is to nearest, ties to even. After rounding:

* a magnitude of ``2**128`` or more gives an infinity of the result's sign
* a nonzero magnitude below ``2**-126`` gives zero of the result's sign
  (flush to zero)

Conversions into binary32 are exact:

* FP16 to binary32, with FP16 subnormals converted to the normal binary32
  value they stand for
* ``R`` and ``D`` to the binary32 value of the integer (only ``R`` is ever
  converted, ``D`` enters ``fma`` as an integer)
* ``64*b`` is ``b`` with its exponent raised by 6

A binary32 subnormal in ``SCALE`` is read as zero of its sign. Infinities and
NaNs inside the steps follow IEEE 754: an infinity times zero, and the sum of
infinities of opposite sign, give NaN, and a NaN operand gives NaN. The sign
of a zero result is not observable at the output.

Steps
-----

The terms of the anchor row:

.. code-block:: text

   Ka = mul(os, sa)
   t  = mul(sa, Ra)
   u  = add(t, 64*ba)
   La = mul(os, u)
   Ma = mul(os, ba)

The terms of the pair:

.. code-block:: text

   P  = mul(Ka, sb)
   v  = mul(sb, Rb)
   w1 = mul(bb, La)
   w2 = mul(Ma, v)
   C  = add(w1, w2)
   y  = fma(P, D, C)

``y`` is then requantized to a byte ``z``:

============================================  ==========================
Case                                          ``z``
============================================  ==========================
``y`` finite                                  ``floor(y + 1/2)``,
                                              saturated to [-128, 127]
``y = +inf``                                  127
``y = -inf``                                  -128
``y`` NaN                                     0 (defined byte)
any of ``sa, ba, sb, bb, os`` infinite or NaN 0 (defined byte)
============================================  ==========================

``floor(y + 1/2)`` is round half up: 2.5 gives 3 and -2.5 gives -2. The two
defined-byte cases also set the ``SPECIAL`` status bit (see the interface
specification). An infinite ``y`` with finite inputs does not set it.

Requantization change
---------------------

The requantization change replaces the table above by round half to even,
saturated to [-127, 127]:

============================================  ==========================
Case                                          ``z`` after the change
============================================  ==========================
``y`` finite                                  ``y`` rounded to the
                                              nearest integer, ties to
                                              even, saturated to
                                              [-127, 127]
``y = +inf``                                  127
``y = -inf``                                  -127
``y`` NaN, or an infinite or NaN input        0 (defined byte)
============================================  ==========================

Only ``piu_requant`` changes. Every byte of the pair section, the defined
byte included, leaves that module.

Examples
--------

These cases are in ``tests/cases/`` with their expected bytes.

* A bias of ``1.0e-5`` is the FP16 subnormal ``0x00A8`` (168 * 2**-24). It is
  converted exactly and takes part like any other value.
* ``y = 2.5`` gives 3 before the change and 2 after it. ``y = -2.5`` gives -2
  before and after. ``y = -130.0`` gives -128 before and -127 after.
* Every element 127 in both rows, scale 1.0, bias 0 and ``SCALE`` 1.0 gives
  ``D = 1032256`` and saturates to 127.
