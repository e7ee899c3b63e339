Metal fill in the GDS
=====================

The first whole sign-off of the routed design passed every layout deck rule but failed the same
item in both decks::

  FAIL  drc  gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs
             on layer 36/28, ... met5 fill, which belongs on layer 59/28
  PASS  drc  deck: ran 236 KLayout rules
  FAIL  lvs  gds/wires: (the same five layers)

The flow's density fill puts its shapes in the database, but the platform's layer map for the GDS
merge has no entry for fill, so KLayout dropped them without a message. The flow now merges with a
run-time copy of the layout technology that maps met1 to met5 fill to 36/28, 41/28, 34/28, 51/28
and 59/28. The copy has to be handed to the flow on its command line, because the platform's
configuration sets the same variable after the design's.

=========================  ========  =======
Item                       Before    After
=========================  ========  =======
met1 fill shapes in GDS    0         5,057
met3 fill shapes in GDS    0         39,726
drc                        fail      pass
lvs                        fail      pass
=========================  ========  =======

Sign-off checks metal density only on request, and it was not asked for. The SRAMs are black
boxes in both decks.
