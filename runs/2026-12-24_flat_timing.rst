Flat timing of sge_top with its four slices
===========================================

Command: ``make flat-timing``, at commit 22c8525, on the routed top of commit 556af03 and the signed-off slice
(run 2026-12-24_sge_slice_signoff).
Each session reads both netlists, the top's SPEF and the slice's SPEF once for each copy by
``read_spef -path``, with one corner loaded. Every loaded net carried parasitics in every session.
The port budgets count from the mean clock arrival over all flat registers, slices' included.

=========== ============ ============ ========= ===========
Mode/corner Setup        Hold         Wall time Peak memory
=========== ============ ============ ========= ===========
func SS     +17.1 ps     +3.5 ps      780 s     5.3 GiB
func FF     +216.2 ps    +8.2 ps      789 s     5.3 GiB
iso SS      +7.4 ps      +19.7 ps     366 s     3.7 GiB
iso FF      +217.3 ps    +8.2 ps      363 s     3.7 GiB
=========== ============ ============ ========= ===========

No endpoint fails in any session.

Paths across the partition edge, func:

- Setup, SS: +38.0 ps, ``u_slice2/u_r_slice.skid_valid`` to ``u_axr2.u_r_slice.out_data[204]``.
- Hold, SS: +29.7 ps, ``scan_in_s0[5]`` to ``u_slice0/u_r_slice.skid_data[58]/SI``.

In iso the root clock gates hold every slice's clock, so no path crosses an edge.
The flat hold inside a slice at FF came out 0.3 ps better than in the slice's own sign-off in an earlier run of
the script on the same slice.

make flat-timing-bad ran four bad inputs (a missing slice SPEF, no top SPEF, a misnamed slice copy, a slice
SPEF cut after 20,000 nets); each stopped the script with its own message.
