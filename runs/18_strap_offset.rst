..
   =====================================================================
   18_strap_offset.rst    Trial to placement: M5 strap offset
   =====================================================================

================================================
Run 18: M5 strap offset chosen from the row ends
================================================

1. Cause read on run 16
=======================

Run 16's worst VDD node (signoff ir, 2.68%) lies at (230.2, 139.05),
the west end of the rows in the east payload channel, which begin at
x = 229.55 um beside the macro u_payload.banks[0].halves[1]. The M1 and
M2 rails reach M5 only where an M5 strap crosses a row. Read from run
16's database, the M5 strap pair next to that edge stands at x = 229.20
(VDD) and 229.39 um (VSS), left of the rows' start, so those rows are
fed from the pair at x = 240.0 um, 10.45 um in, where a row between two
straps is fed from both sides at most 5.4 um away. VSS's worst node of
the IR report (77.3, 132.8) lies at the like east end of the rows of a
node channel. Above y = 164.8 um the VDD strap at 229.2 um also ends.

2. Trial
========

Run 18 is ``make place`` and ``make early-ir`` in a fresh clone of
a0d5cf9 with a grid script that picks the M5 offset that brings the
farthest row end nearest to a strap of each net. The script is not
committed; only this record is.

.. code-block:: text

   pdn: M5 offset 0.300 um reaches the farthest row end from 10.75 um
   pdn: M5 offset 1.674 um, farthest row end 9.05 um from a strap of each net

With ten channel edges on a 10.8 um pitch, no single offset brings every
row end within 5.4 um of a strap. The early estimate after placement
(make early-ir, 54.6 mW of logic at fixed activity and 28.7 mW of
macros, which reads about 1.7 times sign-off's drop), against run 17's
placement, which equals run 16's:

.. table:: Early IR estimate after placement

   ====== ============================= =========================
   Rail   Offset 0.300 um (runs 16, 17) Offset 1.674 um (run 18)
   ====== ============================= =========================
   VDD    4.73%                         4.40%
   VSS    4.45%                         4.66%
   ====== ============================= =========================

The offset moves the weak edge from one rail to the other and takes
VDD down 7%, which scaled onto sign-off's 2.68% would still be about
2.5% against 2.4%. It is not taken. Each channel edge needs a strap
pair of its own inside its first rows (for example one more M5 pair a
fixed distance inside each row end, or a ring around each macro that
crosses the rails); that is not yet made.
