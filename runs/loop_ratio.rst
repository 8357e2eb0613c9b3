Loop ratio from the first synthesis
===================================

The loop decimation ratio R is the sizing parameter of the plan, and R was to
be chosen from cell counts at R = 8 and R = 4, for the total nearest 70,000
cells. Both levels were synthesized at both ratios from the RTL of commit
77d4cc3 (``make synth-count R=8`` and ``make synth-count R=4``, which edit
the package constant in a scratch copy of the RTL), with the approved cell
list, clock gating and registers kept by name.

======= ===== ======== ======= =========== ================================
Level   R     Cells    Flops   Clock gates Estimated slack at 8.695 ns
======= ===== ======== ======= =========== ================================
cavity  8     18,194   2,169   64          met, 0.02 ns to spare
anhinga 8     25,680   2,918   36          met, 0.17 ns to spare
cavity  4     26,505   2,126   65          missed by 1.61 ns
anhinga 4     28,459   2,852   35          met, 0.01 ns to spare
======= ===== ======== ======= =========== ================================

Cells are standard cells without the macros (four SRAMs in the partition;
two SRAMs and the four partitions at the top). The totals are 98,456 cells
at R = 8 (four partitions and the top) and 134,479 at R = 4.

R = 4 is larger because the per-frame units off the loop path must finish in
four cycles instead of eight. The tuning loop's CORDIC engines then do four
iterations a cycle, and that chain misses the clock by 1.6 ns in the
synthesis estimate. The loop multipliers are fixed by their latency rows and
do not change with R.

R = 8 is the ratio nearest 70,000 cells and the only one that meets the
clock, so the design uses R = 8. The planned size of about 70,000 cells was
low by about 40%: the partition is 18,200 cells against 14,000 planned (the
tuning loop alone is about 5,700, against 3,000), and the top 25,700 against
14,500 (the program setpoint path has nine multipliers for its products and
square root). The planned size is corrected to about 98,500 cells, which is
inside the specification's ceilings (28,000 for the partition and 29,000 for
the top). Nothing was padded and no function was cut.

The testbench passes at R = 8 and at R = 4. The R = 4 run used a scratch copy
of the repository at commit 77d4cc3 with the package constant changed
(``signoff run signoff/anhinga.toml --only design,bench``): all ten runs
passed, with a loop latency of 28 cycles and an update interval of 4.

Image at other ratios
---------------------

The image canceller (specification section "Image canceller") is built for
R = 8 only, so the ripple limit on the calibrated voltage is met at R = 8
only. The other ratios that the plan accepts (4 to 7) are counted in
synthesis, as above, and not built. At those ratios the canceller is off and
the CIC passes the image with a gain of 0.91 (R = 4) to 0.75 (R = 7) at
2 MHz.

The image check was run once at R = 4, on a copy of the RTL of 79fe95f with
the package constant changed, and fails at every sweep point: 92.87% at
2 MHz, 58.90% at 5 MHz and 6.19% at 10 MHz, against the limit of 1% (the
whole table is in the image run record). Ratios 5 to 7 were not run.
