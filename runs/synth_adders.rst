Synthesis script and adder mapping
==================================

The first placement with the stock synthesis settings missed setup at ss by
8.8 ns. Nearly all of it was in the CORDIC, whose two iterations per stage are
four 19-bit add/subtracts in series:

.. code-block:: text

   worst setup slack by units (ns):
       -8.830  u_cordic_vector -> u_cordic_vector
       -1.457  u_iq_former -> u_cordic_vector
       -1.367  u_gain_grid -> u_gain_grid
       -1.195  u_wiggle_horner -> u_wiggle_horner

The platform's adder mapping extracts full adders (``extract_fa``) and maps
every adder to a ripple chain of the kit's full-adder cells, about 1.2 ns a bit
at ss. A registered 19-bit add came out at 7.96 ns, against 3.96 ns with a
parallel-prefix adder. We tried the synthesis scripts at POLY_DEGREE 5 on the
same RTL and judged them by the slack after placement and repair:

.. list-table::
   :header-rows: 1

   * - setting
     - logic cells
     - WNS before placement
     - WNS after placement and repair
   * - stock (full adders, speed script)
     - 36,800
     - -9.2 ns
     - not run
   * - ``ABC_AREA = 1`` with full adders
     - 41,300
     - -6.4 ns
     - not run
   * - speed script, no full adders
     - 43,200
     - +0.23 ns
     - -2.0 ns, all in the CORDIC
   * - ``ABC_AREA = 1``, no full adders (kept)
     - 58,000
     - +2.36 ns
     - +1.9 ns

The flow now sets ``ABC_AREA = 1`` and an empty ``ADDER_MAP_FILE``. The area
script uses more and smaller cells for about the same cell area, so the cell
count rises well above the plan's 37,000 (see ``place_d5``). The speed script
would place about 47,000 cells at degree 5, but its CORDIC misses by 2 ns and
would need RTL work first. ``-noabc`` was not judged beyond its count (71,200
cells).
