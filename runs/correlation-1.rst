Estimate against extraction
===========================

In signoff-reva-1 setup was -0.330 ns at global route and -2.705 ns extracted.
The same gap appeared in reva-route-3, on the netlist and flow of this round, so it was measured there net by net before any sign-off run.

What was compared
-----------------

``scripts/correlation.tcl`` lists the nets of the 20 worst setup paths and of the 20 worst slew and capacitance pins in the routed database (``5_2_route.odb``, the router's own, before the repair after routing) with the slow corner's extracted parasitics read.
For each net ``scripts/correlation.py`` sets the guide length and the global-route estimate of the same net in ``5_1_grt.odb`` (``estimate_parasitics -global_routing -spef_file``) beside its routed length and its extracted capacitance and resistance.
The extraction is the flow's own (OpenRCX with the platform's rules, scaled by 1.11 for the slow corner's maximum RC, flow/route_extract.tcl), which is also what the repair after routing works on.
296 distinct nets were listed.

Findings
--------

The slack of the same database was -0.344 ns on global-route parasitics after the repair at global route, and -2.591 ns extracted (669 endpoints), worst at ``u_back.u_fftbuf_0.ren_q``.
That path crosses the die several times through 24 nets, and its long nets carry about twice the estimated capacitance:

.. code-block:: text

   kind  rank   slack  guide um  est C fF  est R k  route um  ext C fF  ext R k  C ratio  net
   setup    1  -2.591      1181     108.3    0.949      1001     236.2    0.933     2.18  net41882
   setup    1  -2.591      1771     156.7    1.137      1376     277.6    1.692     1.77  net41881
   setup    1  -2.591      1721     159.6    1.233      1270     274.5    1.572     1.72  net51152
   setup    1  -2.591      1116      89.5    0.662       889     220.5    0.878     2.46  _090558_
   slew     1  -1.815      1116      89.5    0.662       889     220.5    0.878     2.46  _090558_

.. list-table:: Extracted over estimated capacitance, by routed length
   :header-rows: 1

   * - routed length
     - nets
     - median ratio
   * - under 100 um
     - 80
     - 0.76
   * - 100 to 500 um
     - 64
     - 1.08
   * - 500 to 1000 um
     - 38
     - 1.71
   * - over 1000 um
     - 114
     - 1.73

Routed lengths were shorter than the guides, so detours do not explain the gap, and the antenna diodes (662 in all) add a few femtofarads at most. ``flow/pre_route.tcl`` moved 13 cells in this run; whether their nets are among the listed ones was not checked, and 13 nets cannot account for 669 endpoints.
The cause is the per-layer capacitance and resistance of the estimate.
A least-squares fit of each net's extracted capacitance and resistance to its routed length per layer, over the 36,378 routed nets longer than 20 um, gives at the slow corner:

.. list-table::
   :header-rows: 1

   * - layer
     - routed
     - capacitance, fitted
     - capacitance, platform
     - resistance, fitted
     - resistance, platform
   * - Metal2
     - 1,484 mm
     - 0.168 fF/um
     - 0.169 fF/um
     - 0.48 ohm/um
     - 2.54 ohm/um
   * - Metal3
     - 2,204 mm
     - 0.195 fF/um
     - 0.183 fF/um
     - 0.49 ohm/um
     - 1.54 ohm/um
   * - Metal4
     - 1,268 mm
     - 0.190 fF/um
     - 0.166 fF/um
     - 0.48 ohm/um
     - 0.63 ohm/um
   * - Metal5
     - 1,516 mm
     - 0.199 fF/um
     - 0.086 fF/um
     - 0.49 ohm/um
     - 0.68 ohm/um

The platform's Metal5 capacitance is less than half of the extracted value, and the global route of this flow puts long nets on Metal4 and Metal5 (runs/closure-1.rst).
Such a net's driver sees about twice the load it was repaired for, which is the slew and capacitance misses as well as the setup miss.
The platform's resistances are higher than extracted, which hides part of the error on short nets (ratio below 1) but cannot offset the missing capacitance on long ones.
The estimate also uses one set of values for both corners, while sign-off reads maximum RC at the slow corner.

Fix
---

``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) sets the fitted slow-corner values for every estimate of the flow, from placement on.
reva-route-3 kept the platform's values up to routing; the next run (reva-route-4) is the first with the fitted ones.

Against the sign-off run
------------------------

signoff-reva-3 read the repaired and filled database of reva-route-3.
Its own extraction, net by net against the flow's (nets over 20 fF, medians, the spread between the 10th and 90th percentile under 0.001):

.. list-table::
   :header-rows: 1

   * - corner
     - nets
     - capacitance, sign-off over flow
     - resistance, sign-off over flow
   * - slow
     - 14,729
     - 1.009
     - 0.901
   * - fast
     - 10,617
     - 1.098
     - 1.124

With the flow's scaling of 1.11 and 0.89 on both, sign-off's slow corner is the rules' capacitance times 1.12 at their nominal resistance, and its fast corner the capacitance times 0.977 at nominal resistance.
``ROUTE_EXTRACT_SCALE`` in the flow settings now says so.

The repair stage's final extracted slack at the slow corner was -1.404 ns (TNS -96.9 ns), and sign-off's -1.429 ns (317 endpoints, -104.1 ns), 0.025 ns apart, within the 0.1 ns that the closure asks for.
The planned slack (-1.224 ns) was 0.18 ns off the routed result, for the reasons above.
