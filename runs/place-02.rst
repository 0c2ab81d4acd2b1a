place-02: placement at three taps
=================================

This is the placement that the clock tree and routing start from. ``make
place`` took 42 s from synthesis. The die is 242.3 x 173.1 um (41,934.5 um2,
aspect 1.400), and the core holds 6,862.0 um2 of cells at their scan twins'
area and 14,012.9 um2 of macros, 51.98% of its 40,158.8 um2.

.. image:: img/place-02.png
   :width: 600

Placed timing at SS, with ideal clocks, 5% OCV and 28 ps uncertainty::

    timing: worst setup slack on core_clk -13.1 ps
    timing: worst setup slack on ctrl_clk 76.7 ps
    -13.1  core_clk  u_ptrs  u_ptrs  u_ptrs.step[0] -> u_ptrs.seed[17]
     slack   failing  from -> to
     -13.1        42  u_ptrs -> u_ptrs
      -6.6         8  u_lane -> u_lane
      16.8         0  u_lane -> u_ptrs

The worst paths now run from the CORDIC's one-hot step register through a
later iteration into the seed. They are within the 47 ps (5% of the period)
that placement may leave to the clock tree stage's repair. Hold is not
judged before the tree.

Unchecked here: clock tree, routing, extraction and every sign-off check
after ``--early``.
