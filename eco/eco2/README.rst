ECO 2 of the top
================

ECO 2 adds FUNC_ENABLE, the per-PF Memory Space Enable, VF Enable and VF MSE of release 1.2
(interface specification, section "Function enables"), to the routed top of release 1.1. It is
a functional change made on the routed database, not a new layout. ECO 1's top is its start,
and make rebuilds that unchanged from the released RTL, constraints and scripts.

Sources
-------

``rtl/``, ``tb/`` and ``model/`` stay as release 1.1 ships them. ``rtl.patch`` and ``tb.patch``
change copies of ``rtl/`` and ``tb/`` in ``build/flow/rtr_top_eco2/src/`` (``make eco2-sources``),
and release 1.2's design, bench, coverage, mutant, reset and equivalence checks read those
copies (``designs/rtr_top_eco2.json``). The patched RTL goes through the same synthesis as the
released levels (``make synth-top-eco2``). That netlist is the reference of the sign-off
command's equivalence check on ``rtr_top_eco2``, and the layout takes no cell from it.

Patch
-----

``patch.tcl`` patches ECO 1's database at named pins:

* the twelve FUNC_ENABLE flops (SDFHx1) and their four clock gates, named as synthesis names
  them, on the ``ctl_clk`` leaf of each PF's VF_COUNT field, and stitched to the end of scan
  chain 36 ahead of its output driver;
* the field's write decode, built from the write channel's ports, holding registers and ready
  flops, and the reset register, as the register file decodes them;
* OR terms into the D inputs of ``axil_rdata[2:0]`` and ``axil_rdata[24]`` (FUNC_ENABLE and INFO's
  revision), and AND terms into those of ``axil_rresp[1]`` and ``axil_bresp[1]``, since the address
  is no longer unmapped;
* an AND gate at the D input of every ``pf_hit_a`` (MSE) and ``vf_in_range_a`` (VF MSE) register;
* VF Enable into each VF count bit as classify A reads it. Each count bit's loads are followed
  through buffers and inverters, and the branches that reach only classify's registers
  (``vf_count_a`` and the ID test into ``id_hit_a``) take the gated value, while the read data
  and the scan chain keep the register's own.

No cone is copied from the new synthesis and no start cell is removed. Each new cell starts at
the middle of the pins that it joins, or at the register or loads that it serves, and the
placer legalizes it into free sites with every other cell locked, keeping a free site on
either side of it for the padding rule. A band of 4 um along the tiles' edges that face the
spine is closed to the new cells, because the wiring that leaves the tiles' pins fills M2
there and the router could not reach or join new pins in it without violations. The fill is
taken out for the placement, and put back with its own names wherever no new cell stands; new
fill (``ECO2_FILL_*``) takes the gaps that are left.

The new nets are then repaired, buffered and sized with every other cell and net untouchable,
on placement parasitics, and the buffers join the new cells. A net that only gained pins keeps
its wiring, and the router joins the new pins to it. A net that lost a pin (a cut D input, a
VF count bit whose classify loads moved, the end of chain 36) loses its wiring.

Route
-----

``route.tcl`` reads the patched DEF in a scratch session, holds every net that keeps its wiring
as special wiring, and routes the new and changed nets. ``eco/splice_nets.py`` puts their wiring
into the patched DEF. Where the held wiring shuts a new cell's pin in, or the router leaves a
violation of the routed nets, ``shut_sites.py`` closes the sites of the new cells there and the
patch runs again, for at most twenty rounds. ``eco/db_from_def.tcl`` then reads the database
and checks it whole for opens and spacing, and the flow's final report, extraction and GDS merge
run on it in ``build/flow/rtr_top_eco2/``.

The sign-off configuration ``signoff/rtr_top_eco2.toml`` holds placement, pins, pin order,
outline and the clock tree to ECO 1's final DEF, and the M8, M9, V7 and V8 layers. Its only
exceptions are FUNC_ENABLE's twelve flops and four clock gates (``u_regs.g_pf*.u_enable.*``),
which join the ``ctl_clk`` tree as new sinks and gates. The fill taken out under the new cells
is not listed, because the sign-off command's frozen check does not count it as a placement
change, and an exception for it matched nothing in the trial run eco2-try1.
