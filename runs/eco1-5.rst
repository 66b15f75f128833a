eco1-5: ECO 1 stage again, with the gaps beside new cells filled
=================================================================

The ECO stage of commit ``0326f59`` ran on rebuild-2's release 1.0
database in the same clean clone (``make build/eco1/6_final.gds``, eight
threads, 05:04 to 05:39 UTC). The only change from eco1-3 is the step that
fills the gaps beside the new cells (``runs/eco1-4.rst``).

Stage
-----

Every line of the stage log up to the fill step is eco1-3's: the same
three fanout buffers, 25 new cells placed, 191 nets touched, the router's
passes 681, 243, 251, 1 and 0, the same five nets over the antenna ratio,
two lift rounds and the two diodes, and 136 fill cells left out under the
new cells (``tools/eco_fill_names.py`` gives the list that the [frozen]
table holds, name for name). The new step then logged::

  eco1: eco1_mux_state_2 faces 15 empty sites, left open as in release 1.0
  eco1: eco1_fanout_buf_2 faces 22 empty sites, left open as in release 1.0
  eco1: ANTENNA_452 faces 110 empty sites, left open as in release 1.0
  eco1: ANTENNA_451 faces 136 empty sites, left open as in release 1.0
  eco1: 19 fill cells in gaps beside new cells: eco1_fill_0 ... eco1_fill_18

``eco1_fill_1`` stands at (1410.24, 1984.50) um, in the site of eco1-4's
pSD.b marker. The final stage reported the figures of eco1-3::

  eco1_final: slow corner WNS 1.459 ns, TNS 0.000 ns, fast corner hold 0.029 ns, TNS 0.000 ns

The final netlist differs from eco1-3's by the 19 ``sg13g2_fill_1``
instances alone (``diff`` of the two files: 19 lines added, none removed).

========================  ====================================================================
File                      sha256
========================  ====================================================================
``6_final.odb``           ``132dc0ae81e626a3a98e1650d10c9c4ab41ebfc994fe50be8b5cc4d015798be6``
``6_final.v``             ``111d18cf3b320e31bcae3f8f36745bd6bc019fea3b463fcbec125d293eb50799``
``6_final.gds``           ``82391585e6a48cff9779489df8447cfd0f979b0938f47cc0effbc064d558d5a6``
========================  ====================================================================

Checks
------

``signoff run signoff/camborne_demod_eco1.toml --only frozen,drc --out
build/signoff-eco1-drc`` started at 05:42 UTC::

  PASS  frozen       12 of 12 items passed, 263 s
          note: base_layers: frozen.except allows 182 changes

182 changes are eco1-4's 163 and the 19 new fill cells, so nothing else
in the base layers changed.

The DRC part had not ended when the session had to stop the run (06:42
UTC, an hour in). Every part but one had ended: density, the main deck's
front-end part, the wells and extra-rule parts 1 to 5 with no marker, and
the back-end part with the 1,073 ``Pad.fR`` markers where a bond pad
meets its I/O cell, which eco1-4 and release 1.0 have too and which the
command does not count (they lie inside the kit's pad cells). Extra-rule
part 0 was still running. It is the part that reported eco1-4's pSD.b
marker (``extra0.lyrdb``), so DRC has not yet shown the fix, and the
``camborne_demod_eco1:drc`` row stays in ``signoff/pending``.

``make eco1-checks`` on this database passed (exit 0) with eco1-3's
figures: utilization 53.7% and twenty chains, ``clk`` insertion 2.697 ns
and skew 0.508 ns, ``smp_clk`` 2.032 ns and 0.581 ns, 20 of 20 chains
shift, no unknown control output after each reset, no TopMetal2 spacing
violation, signal wiring on Metal2 to Metal5, and a power ratio of 1.350
(49.029 mW against 36.315 mW). The fill cells carry no logic, so the
other sign-off checks, which eco1-4 passed on the database without them,
were not run again.
