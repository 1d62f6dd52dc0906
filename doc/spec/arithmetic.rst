Arithmetic
----------

Each evaluation lane computes one coordinate of one pixel at its chosen sample,

  X' = X + a * sx / 16 + b * sy / 16

where X is the coordinate's FP32 value at the pixel center, a and b are its FP32 derivatives in
x and y, and sx and sy are the sample offset as signed 4-bit integers (-8 to 7) in 1/16 pixel.
The sum is formed exactly and rounded once, to nearest even. The lane is a pipeline of six
register stages that accepts one evaluation per cycle.

Inputs
~~~~~~

Every FP32 input (X, a, b) is read as follows.

=================================== ======================================
Encoding                            Read as
=================================== ======================================
exponent 0 (zero or denormal)       zero of the same sign
exponent 255, fraction 0            infinity of the same sign
exponent 255, fraction not 0        NaN
any other                           its value
=================================== ======================================

The three terms are X, a * sx / 16 and b * sy / 16. A product term has the sign of a (or b)
exclusive-or the sign of the offset, and an offset of 0 counts as +0, so that a * 0 is +0 for a
positive a and -0 for a negative one.

Center values that are written without evaluation (the center registers in center and both
modes, and the centroid values of a pixel that uses its center) pass the same reading: a
denormal becomes zero of its sign, every NaN becomes 0x7FC00000, and infinities and normal
numbers pass unchanged.

Result
~~~~~~

The result is the first row of this table that applies.

========================================================== ==================================
Condition                                                  Result
========================================================== ==================================
an input is NaN                                            0x7FC00000
a is infinite and sx = 0, or b is infinite and sy = 0      0x7FC00000
infinite terms of both signs                               0x7FC00000
an infinite term                                           infinity of its sign
exact sum V = 0, every term -0                             -0
exact sum V = 0 otherwise                                  +0
\|V\| rounded to 24 significant bits is 2^128 or more      infinity of the sign of V
\|V\| rounded to 24 significant bits is below 2^-126       zero of the sign of V
otherwise                                                  V rounded to 24 significant bits
========================================================== ==================================

Rounding is to nearest, ties to even, with an unbounded exponent: the overflow and flush rules
apply to the rounded magnitude, so a sum just below 2^-126 that rounds to 2^-126 is kept, and a
sum that rounds up to 2^128 overflows. No result is denormal. The reference model computes V
with rational arithmetic and applies this table.

Term format
~~~~~~~~~~~

Inside the lane each term is a sign s, a scale k (9 bits) and a mantissa M (27 bits), with the
value (-1)^s * M * 2^(k-157). Bit 26 of M has the weight 2^(k-131).

=============== ===================================== =========== ==========================
Term            M                                     k           leading one of M
=============== ===================================== =========== ==========================
X               (2^23 + fraction) * 8                 e + 4       bit 26
a * sx / 16     (2^23 + fraction) * \|sx\|            e + 3       bit 23 to 26
zero            0                                     0           none
=============== ===================================== =========== ==========================

Here e is the biased exponent of the input. A product is formed as one sum of two multiples of
the significand (for example 6 = 4 + 2 and 7 = 8 - 1). For every term that is not zero,

  2^(k-134) <= \|T\| < 2^(k-130), and T is a multiple of 2^(k-157)

and the lower bound is 2^(k-131) for X. Scales run from 1 to 258, and a term of scale k is
larger than every term of scale k - 4 or less.

Datapath
~~~~~~~~

Positions are counted in two frames. In the pair window of stages 2 and 3, bit i has the weight
2^(kh-185+i), where kh is the scale of the higher term of the pair. In the result frame of
stages 3 to 6, bit j has the weight 2^(q-191+j), where q is the anchor scale chosen in stage 2.
In both, bit 0 is a sticky bit that is set when any bit falls below bit 1.

======= ================================================= ==========================================
Stage   Work                                              Register
======= ================================================= ==========================================
1       decode, special results, products, order of the   high term (sign, scale, mantissa), low term
        terms, choice of the pair                         (sign, mantissa), gap (6 bits, held at
                                                          63), rest (sign, scale, mantissa), flags
2       low term aligned in the 56-bit window, exact      high mantissa, low window (56), reversed
        zero and order of the pair, anchor of the rest,   difference (30), pair sign, both shifts
        drop rule, both shifts                            (6 each), rest mantissa, anchor (10), flags
3       pair sum, pair and rest in the 61-bit frame       pair frame (61), pair shifted by its two
                                                          low shift bits (61), rest frame (61), signs,
                                                          order flags, anchor, flags
4       second addition                                   total (62), sign, anchor, flags
5       leading and trailing zero counts, normalization   24 bits, span (7), exponent (11), zero,
                                                          sign, flags
6       rounding, carry, overflow, flush, special results result (32)
======= ================================================= ==========================================

Up to revision 2.1 the lane had five stages: stage 2 held the work of stages 2 and 3 above less
the pair's frame shift, which stage 3 did before the second addition. The arithmetic is unchanged.

Stage 1. The terms are ordered by scale alone into A, B and C, with ties in input order, because
the scales are ready long before the products. Zero terms have scale 0 and sort last. With the
gaps d1 = kA - kB and d2 = kB - kC, the pair is A, B when d1 <= d2 and B, C otherwise, the
third term is the rest, and g is the gap of the pair. The flags carry NaN, infinity and its sign,
and whether every term is -0.

Stages 2 and 3, pair sum. The high mantissa stands at window bits 54 to 28. The low mantissa stands
there too and is shifted right by g, and every bit that would fall to bit 0 or below sets bit 0.
Bit 55 takes the carry. The window holds the magnitude of the sum. Only a difference with g of 3
or less can have the larger low mantissa, so bits 54 to 25 of the two are compared, and when the
low one is larger the reversed difference is taken, with the low term's sign. The pair is an exact
zero when the high mantissa is 0, or when g is 3 or less, the signs differ and bits 54 to 25 of
both are equal.

Stage 2, rest. Let r = kR - (kh + 1). The rest is dropped (taken as zero) when the pair is A, B
and bit 0 of the pair window is set. A rest that is not dropped and not zero is upper when the
pair is an exact zero or r > 0. Then the anchor is q = kR, the rest stands unshifted at frame
bits 60 to 34, and the pair is shifted right by r in stage 3, where a mask of the shift gives its sticky bit. Otherwise q = kh + 1, the pair
window stands unshifted at frame bits 60 to 5, and the rest is shifted right by -r, with the
sticky bit. Shifts are held at 63. The order of the two operands is open when the rest is upper
and r <= 3, or when the pair is upper and -r <= 33. Elsewhere the upper operand is the larger.

Stage 4. A sum of equal signs is added. A difference puts the rest first when the rest is upper
and the order is not open, and the pair first otherwise. While the order is open, the reverse
difference, rest minus the pair shifted by the two low bits of its shift, is taken when it is not
negative. The total is a magnitude with the sign of the larger operand.

Stage 5. With l leading zeros and t trailing zeros in the 62-bit total, the leading one is bit
h = 61 - l, and the register keeps the 23 bits below it and the guard bit h - 24. Bit h has the
weight 2^(q-191+h), so the biased exponent before rounding is q - 3 - l.

Stage 6. A bit below the guard is set exactly when the set bits of the total span 26 places or
more, that is when l + t <= 36. The result rounds up when the guard is set and the lowest kept
bit or that sticky is set. Rounding up 23 ones carries into the exponent. A rounded biased
exponent of 255 or more gives infinity and one of 0 or less gives zero, both with the sign of the
total. A zero total gives +0, or -0 when every term was -0, and the special flags take precedence.

Widths
~~~~~~

The pair window is 56 bits so that a pair with g <= 27 is exact: 27 mantissa bits, 27 places of
shift, the carry and the sticky. The result frame is the 56-bit window plus four places below it
and its own sticky bit, 61 bits. The four places make the pair at least 2^29 frame units whenever
it is not zero and stands unshifted (see case 4 below), so that a rest shifted far enough to be
cut is at most a quarter of it. The total takes one more bit for the carry.

Why one rounding is exact
~~~~~~~~~~~~~~~~~~~~~~~~~

For magnitudes x, y >= 0 and a power of two u, write x ~u y when floor(x/u) = floor(y/u) and x
is a multiple of u exactly when y is. Three facts are used.

1. Rounding. If x ~u y, x > 0, and u is no more than the guard unit of x (2^(e-24) for
   2^e <= x < 2^(e+1)), then x and y lie in the same binade and round to the same 24-bit
   value, because rounding to nearest even reads only the bits down to the guard and whether
   anything below it is set.
2. Cutting. Let X be a multiple of u, Y <= X, and Y' = u * floor(Y/u), plus u/2 when Y is not
   a multiple of u (the sticky bit). Then X + Y' ~u X + Y and X - Y' ~u X - Y. For the
   difference, X - Y = (X - Y'' - u) + (u - rem) with 0 < u - rem < u, which has the floor of
   X - Y'' - u/2, where Y'' = u * floor(Y/u).
3. Coarsening. If x ~u y and u' >= u is a power of two, then x ~u' y.

Let u1 = 2^(kh-184) be the unit of pair window bit 1 and u2 = 2^(q-190) that of frame bit 1.
Let W be the pair window in stage 2 and P, Q the exact values of the high and low terms.

Pair sum. If g <= 27, the lowest bit of the low term, 2^(kh-g-157), is at least u1, so
W = \|P ± Q\| exactly. If g >= 28, then d1 >= 28 and d2 >= 28 (g is the smaller gap), the low term
is below 2^(kh-158), W ~u1 \|P ± Q\| by fact 2, and the guard unit of \|P ± Q\|, which exceeds
2^(kh-135), is at least 2^(kh-159) >= u1.

The cases below cover every input without special values, and in each the total of stage 4 is
the exact V, or T ~u2 \|V\| with u2 no more than the guard unit of \|V\|, so that fact 1 gives the
correctly rounded V.

1. Exact cancellation of the pair. W = 0 and V is the rest, which is placed unshifted at the top
   of the frame whatever its scale. The total equals it exactly. This covers a rest up to about
   250 binades below the pair, as in X = 1.0, a = 2.0, sx = -8, b = 2^-100, sy = 1, where the
   total is 2^-104 exactly.
2. Dropped rest. The pair is A, B and bit 0 of W is set, so g >= 28 and B has set bits below u1.
   The remainder of A ± B modulo u1 is then a nonzero multiple of 2^(kB-157), and so is u1 minus
   it. The rest C is below 2^(kC-130) <= 2^(kB-158), less than both, so V stays strictly inside
   the same interval between multiples of u1: V ~u1 A ± B ~u1 W. The total is W itself, exact in
   the frame, and fact 1 applies with u1.
3. The rest is zero. The total is W, exact when g <= 27 and otherwise as in the pair sum above.
4. Pair upper, rest shifted by s = kh + 1 - kR >= 0. The pair is exact here: an inexact pair
   with the pair on top has its rest dropped (case 2), and an inexact pair B, C has A at least
   28 binades above it, so the rest is upper. If s <= 33 the rest keeps all 27 bits and the total
   is exact. If s >= 34 the rest is below 2^27 frame units. The pair is at least 2^29 frame units:
   for g <= 4 every set bit of P and Q is at window bit 24 or above, and for g >= 5 the high term
   is at least 2^51 window units while the low one is below 2^50. The pair is therefore the
   larger by a factor of 4, so \|V\| > 2^28 frame units, its guard unit is at least frame bit 4,
   and fact 2 gives T ~u2 \|V\|.
5. Rest upper, pair shifted by s = kR - kh - 1 >= 1. The rest is exact at the top of the frame.
   If the pair is exact and s <= 5, the pair keeps all its bits and the total is exact.
   Otherwise s >= 6 (an inexact pair has s >= 28). The pair is below 2^(61-s) <= 2^55 frame units
   and the rest is at least 2^57, so the rest is the larger, \|V\| > 2^56 frame units, and its
   guard unit is at least frame bit 32. Here u2 >= 2^(kh-183) > u1, so an inexact W still
   satisfies W ~u2 \|B ± C\| by fact 3, and fact 2 gives T ~u2 \|V\|.

Order. The difference must put the larger operand first. Where the order is not open, case 4
with s >= 34 and case 5 with s >= 4 show that the upper operand is the larger (in case 5 the pair
is below 2^57 frame units once s >= 4). Where it is open, both operands are exact (an inexact pair
occurs only in case 5 with s >= 28), the pair's shift is 3 or less, so the
reverse difference uses the pair exactly as the forward one does, and the non-negative one of the
two is the exact \|V\|.

Ties. A tie of V is read from the exact bits in every case where T = V. In cases 2, 4 and 5, T
has the bits of V down to u2 (or u1) and a set sticky bit below the guard exactly when V has any
bit set there, so a tie of V is a tie of T and a value just off a tie stays off it. This covers
the tie of the largest term with the two smaller terms cancelling each other. With A a product
whose 27-bit mantissa ends in a half unit and B = -C, the pair B, C is chosen when d2 < d1 and
cancels exactly (case 1), so the total is A exactly and rounds to even. With d1 = d2 = 0 the pair
is A, B, all three terms lie within 3 places of each other, and the total is exact (case 4 with
s <= 33, or case 5 with s <= 5).

Zero. T is zero exactly when V is: an inexact T has its sticky bit set, and an exact T equals V.
