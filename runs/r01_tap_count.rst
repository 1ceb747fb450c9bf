r01 and r02: tap count
======================

The first synthesis of the full RTL (all twelve units, 17 macros, six taps)
gave 70,697 cells and 18,700 um2 of cell and macro area. The plan expected
about 50,000 cells, and the tap count ``TAPS`` (4 to 8) is the knob that the
specification allows. Each pair of taps costs four 16 x 12 multipliers in
the fold unit, their adder tree and 24 tap flops.

.. code-block:: text

   r01  TAPS 6   70,697 cells   Chip area 18,695.5 um2 (with 15,600.9 um2 of macros)
   r02  TAPS 4   59,822 cells   Chip area 22,839.1 um2 (RTL 45 minutes later)

Both runs are above 50,000, so four taps comes nearest and is now the top's
default. The RTL changed between the two runs (the solver gained its prefix
adders), so the difference is not all due to the taps. The datapath alone,
synthesized on its own at the SS RVT corner, gives 40,265 cells at six taps
and 35,754 at four, which is the clean comparison.

The bench cases were regenerated for four taps. Every converging case still
ends within 0.01 sample of the true delay, against 0.002 with six taps, and
the fitted gain reads about 5% high because the 4-tap interpolator loses that
much gain at the band edge. The delay fit is the block's purpose, so this is
accepted.

Not checked: the size at eight taps, which cannot come nearer to 50,000.
