Partition synthesis and the elastic-buffer depth
================================================

Runs ``die-synth-fail``, ``die-synth-d4`` and ``die-synth-d5`` in the run
table. Synthesis is ORFS's Yosys script with the slang frontend, mapped at the
slow corner (``CORNER = WC``) on LVT with SLVT allowed, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` kept out of mapping
so that every flip-flop maps to ``DFFHQN``, which has a scan twin.

The first run stopped in elaboration::

    rtl/dbc_pkg.sv:43:5: error: unroll limit of 4000 exhausted [--unroll-limit=]
        while (seen < index) begin

The SEC-DED functions of ``dbc_pkg`` compute each data bit's codeword
position in a loop, and the encoder and both decoders call them for five
granules of 64 bits, which is far more than slang's default of 4,000
iterations. We raised the limit in the flow (``SYNTH_SLANG_ARGS =
--unroll-limit=1000000``) and left the RTL alone.

The first complete synthesis, at ``ELASTIC_DEPTH = 4``, counted 10,486 cells,
a quarter of them flip-flops::

       10486 5.81E+03 cells
        2571  749.704   DFFHQNx1_ASAP7_75t_L
           6 4.13E+03   fakeram_256x64

The plan had 21,000 cells and 3,800 scan flip-flops. The difference is in the
plan's estimate, not in missing function: the partition is the elastic buffer
(one 360-bit entry per depth step), two decoders, the die port registers and
the replay read register, and each depth step adds about 360 cells, almost all
of them flip-flops. A second synthesis with the depth overridden at the top
module (``VERILOG_TOP_PARAMS``, RTL untouched) measured that step:

.. list-table::
   :header-rows: 1

   * - ``ELASTIC_DEPTH``
     - cells
     - flip-flops
     - area (um2, with macros)
   * - 4
     - 10,486
     - 2,571
     - 5,812
   * - 5
     - 10,842
     - 2,934
     - 5,922

No depth in the accepted range of 2 to 5 comes near 21,000 cells, so the
setting nearest the plan is 5, which is also above the minimum of 3 for full
rate. The RTL now sets 5. With later RTL changes the partition synthesizes to
10,372 cells and 2,934 flip-flops at depth 5.

SLVT is 15% of the synthesized cells, since ABC maps with both libraries. The
share falls after placement (see the partition placement record), well under
the 32% limit, so we left the mapping as it is.
