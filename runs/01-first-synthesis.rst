First synthesis
===============

The full RTL was synthesized at the slow corner with the technology LEF's wire model, registers kept by
name, and the merged constraints (``make synth``). At eight multipliers it gave 57,251 cells, 7,571 of them
registers, and 1,825,503 um2 with the macros; synthesis estimated the 8.33 ns clock met by 0.24 ns. The
plan had expected about 33,000.

Synthesis of the datapath alone, with its hierarchy kept, shows where the cells are::

    mul_tree (lanes and group renormalizers)  29.7k    lanes about 8k of it
    packer (16-member renormalizer)           12.3k
    Booth multipliers                          9.7k
    operand muxes                              3.8k
    input normalizer                           1.9k
    reciprocal                                 1.3k
    store                                      0.6k

The renormalizers give one variable shift and round to each of their 59 members, about 430 cells a member.
The lanes, which the plan expected to dominate, are a fifth of the datapath. The same synthesis at six,
seven, nine and ten multipliers gave 48.1k, 51.5k, 56.6k and 59.5k datapath cells.

At 8.333 ns synthesis spends the spare time on area, so the large stages come out at 8 to 9 ns in its own
report; synthesized for a 6.0 ns clock they come to 5.1 to 6.5 ns for 2.3% more cells. That matters for the
stage figures (every arithmetic stage between 4.17 and about 7 ns), which are measured on placed timing.

The area finding is recorded in the design review (R3-1). Nothing was shrunk or padded.
