Sizing and DOMAINS
==================

The first synthesis of the whole RTL (run 1, DOMAINS 16, before the ingress was made leaner) gave 108,161 cells and
12,988 um2 of standard cells, against the requirement's estimate of about 50,000 placed cells and the plan's 7,500 um2.
Its placement met the period within 6 ps, so timing was not the problem, size was.

.. code-block:: text

   unit                                         cells  area (um2)
   ingress                                      41679      6000.0
   release_unit                                 27751      4830.0
   egress_port (each)                            7666      1260.0
   config_registers                              7406       934.5
   value_pair (each)                             3789      1900.0 (with its two macros)

We made the ingress leaner without changing its behaviour at its ports (a one-hot AND-OR table read in place of a binary
16:1 mux, a 23-bit delta in place of 48, no copies of the periods, one shared newest-grant register, queue entries written
in place). A lockstep bench against the old RTL showed no difference at the ingress and value-pair ports. The ingress went
from 39,021 to 30,820 cells in the unit synthesis.

Run 2 synthesized commit 219a29b at both ends of the legal range of DOMAINS, with the flow's own synthesis script:

.. list-table::
   :header-rows: 1

   * - DOMAINS
     - Cells
     - Standard-cell area (um2)
     - release_unit
     - ingress
   * - 16
     - 95,871
     - 12,235
     - 28,068
     - 32,313
   * - 12
     - 87,765
     - 11,262
     - 22,731
     - 30,198

Both are far above the estimate, so DOMAINS is 12, the legal value nearest to it. The excess stays open in the README.
A restructured release pick (three rotating vector buffers, registered ranking) was also tried in a unit synthesis. Its
unplaced timing estimate improved from -403 ps to -131 ps, but it added 4,250 cells, and the placed design with the
original pick already met the pick loop within 1 ps (run 3), so it was not taken.
