compare-2: why the flat timing check's own extraction read release 1.1's top 96 ps slow
======================================================================================

Run ``compare-1`` found that ``make check-flat-timing`` with its own
extraction read release 1.1's top at +0.316 ns of setup (func, slow
corner), where sign-off's parasitics gave +0.412 ns. The ECO's start
extraction of the same layout (``flow/eco1_extract.tcl``, in OpenROAD),
which equals sign-off's SPEF, gives +0.412 ns in the ECO's own timing
(``build/eco1/sfb_top/logs/choose.log``: ``eco: start
func_slow_1p08V_125C 0.412``). Three extractions of release 1.1's final
DEF of both levels, in the working tree's build folder at commit 771ae83
with its successor's scripts, each into an output folder of its own:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Flat func setup, slow (ns)
     - Flat func hold, fast (ns)
     - Nets' total capacitance, group and top (file units)
   * - platform rules, no via resistances, layout tool (before; ``compare-1``)
     - +0.316
     - +0.078
     - not summed
   * - the ECO's script (kit rules, sign-off's via resistances), layout tool
       (``build/checks-ext2``)
     - +0.316
     - +0.078
     - 173.89, 398.48
   * - the ECO's script in OpenROAD (``build/checks-ext3``, now the check's)
     - +0.412
     - +0.077
     - 165.84, 391.86

::

    make check-flat-timing CHECK_OUT=build/checks-ext3 THREADS=4
    carrier_group: parasitics extracted from build/carrier_group/final.def
    sfb_top: parasitics extracted from build/sfb_top/final.def
    PASS setup/func/slow_1p08V_125C: WNS 0.412 ns, ... u_second_stage.product_branch[13][1]$_DFF_PN0_/Q
        to u_second_stage.g_product[13].low_value[25]$_DFF_PN0_/D
    PASS hold/func/fast_1p32V_m40C: WNS 0.077 ns, ...
    check_flat_timing: 49 passed, 0 failed

The worst path is the same in all three; only its wires' delay differs.
The cause is the tool, not the rules: the layout tool's extraction, given
the same script, rules and DEF as OpenROAD, writes 4.9% more wire
capacitance in the group and 1.7% more at the top (sums of the nets'
totals, slow corner, over the 29,464 and 35,343 nets that both files
hold). In OpenROAD the check's slow files equal the ECO's start
extraction of both levels line for line below the header (date, vendor,
program and version). The ECO already extracts in OpenROAD for this
reason; the check now does too (``scripts/check_extract.tcl`` runs
``flow/eco1_extract.tcl``, and ``tools/checks.mk`` starts it in OpenROAD).

Flat timing with OpenROAD's extraction gives release 1.1's sign-off
figures, +0.412 and +0.077 ns (``release-3``; ``compare-1`` with sign-off's
parasitics linked by hand). The release runs of release 1.2 are untouched:
there the check reads the ECO's extraction, which is made in OpenROAD.

Not checked: the figures that earlier records name as the check's own
extraction (``closure-3`` and before) were not made again.
