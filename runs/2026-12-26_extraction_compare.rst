Router and sign-off extraction compared
=======================================

The top's hold repair (record 2026-12-26_sge_top_hold_repair) found sign-off's extraction reading the top's clock
tree some 10 ps later at FF than the router's, at ``u_out``'s input stages, and covered it with 10 ps more hold
margin there.
This record compares the two extractions net by net on the same layouts, to see where the difference sits.

Command, for each level: ``python3 scripts/compare_spef.py ROUTER_SPEF SIGNOFF_SPEF``, with the router's SPEF of the
final layout (``build/layout/LEVEL/final.spef``, layouts of commit 9ce036e and, for the slice, c5a40b5) and the
SPEF that sign-off wrote in runs 2026-12-26_sge_top_bench_signoff and 2026-12-26_sge_slice_bench_signoff
(``parasitics/FF.spef``; sign-off's SS, TT and FF files are byte for byte the same).
The router's SPEF holds no coupling capacitance, every capacitance being to ground, while sign-off's puts half or
more of it into coupling; the totals compared below count both.

Top::

    nets: 39189 and 39179, 39179 in both at 0.010 fF or more, 10 of the first missing from the second
    coupling share of the second: 60.5%
    group                                nets  first pF  second pF  median     p10     p90
    all                                 39179    79.152    73.035   0.863   0.731   0.942
    clock tree (clknet_*)                 399     1.880     1.642   0.817   0.767   0.960
    clock tree, 15 fF or more              10     0.223     0.238   1.069   1.034   1.111
    clock tree, under 5 fF                278     0.808     0.660   0.808   0.762   0.902
    other nets, 15 fF or more            1006    18.263    17.334   0.952   0.878   1.008
    other nets, under 2 fF              31200    11.906    10.309   0.847   0.713   0.917

Slice::

    coupling share of the second: 48.9%
    group                                nets  first pF  second pF  median     p10     p90
    all                                 85764    95.611    86.339   0.843   0.723   0.922
    clock tree (clknet_*)                 509     3.678     3.082   0.818   0.782   0.920
    clock tree, 15 fF or more               6     0.127     0.121   0.956   0.926   0.968
    other nets, 15 fF or more             575    10.316     9.788   0.948   0.920   0.975
    other nets, under 2 fF              74811    23.812    20.178   0.833   0.714   0.904

Sign-off reads nearly every net with less capacitance than the router does, short nets by some 15% and long ones by
some 5%.
The exception is the top's ten largest clock nets, the trunk and the long branches of its tree across the die:
sign-off reads them 3 to 11% higher (median 7%), while it reads the slice's largest clock nets 4% lower.
That fits the timing seen before, where sign-off's tree arrived later at the top's registers while the slices'
clock pins hardly moved, but how much of the 10 ps these nets give was not timed here.
Which property of the long top-level wires the router's extractor underrates (neighbours on the same layer over a
long run would be the first suspect, since sign-off's share of coupling is high) was not found here, and no
setting of the router was changed.

Not done: a per-layer split of the difference, and any calibration of the router's extraction against sign-off's;
the flow still covers the difference with the margin at ``u_out``'s input stages.
