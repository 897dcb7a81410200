Stricter antenna check on revision A
====================================

The kit's antenna deck passes a gate when any diode sits on its net, also one that only a higher metal joins, and sign-off reads it that way.
A copy of the deck that counts no diode for the cumulative ratios was run on reva-route-7's GDS (``build/reva/results/6_final.gds``, 110,258,948 bytes), outside the repository, in 21 minutes:

.. code-block:: text

   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=unukalhai -rd report=antenna.lyrdb

with ``D`` the kit's KLayout rule-deck folder.
It reported 40 items, all of rule Ant.b (cumulative metal over gate area, limit 200), on Metal4, Metal5, TopMetal1 and TopMetal2 for the same five nets, each with two gate shapes:

.. list-table::
   :header-rows: 1

   * - gate shape at (um)
     - largest cumulative ratio
   * - (2002.8, 702.1)
     - 207.3
   * - (2348.6, 507.0)
     - 201.8
   * - (2517.5, 471.3)
     - 200.9
   * - (2371.9, 854.9)
     - 200.4
   * - (2452.5, 240.2)
     - 200.3

All five lie within 4% of the limit, in the east half of the block; in three of them Metal4 alone gives a ratio of 189 to 199, and in the worst Metal3 gives 129.
No other antenna rule reported an item.
The shapes were not traced to their nets or cells, and the run was not repeated on another database.
