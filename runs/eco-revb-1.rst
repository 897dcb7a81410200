eco-revb-1: release 1.1's first ECO run on revision B
=====================================================

``make signoff-eco-revb`` started in the same clean checkout once revision B's release 1.0 flow had written its GDS, at commit d6fe70f, beside eco-reva-4.
Its start database is byte for byte the released one (sha256 f0f68f01..., as in ``views/revb/MANIFEST``).
The plan started the round counter's cells at (150, 690) um, the emptiest 60 um tile within 150 um of its registers' centre (90.8, 759.4) um, and the intake's at (30, 630) um.

.. code-block:: text

   made: 642 edits, 271 cells new or resized, 371 nets routed again
   after   slow setup WNS  -1.724 TNS    -7.450  hold WNS   0.096 TNS    0.000
   after   fast setup WNS   3.035 TNS     0.000  hold WNS   0.037 TNS    0.000
   after   slew violations 0, capacitance violations 0

The closure ECO's first round sized 13 cells and gave four clock nets useful skew, and planned -1.134 ns.
The run was stopped there, so that revision A's ECO could finish its checks and sign-off within the session.
Revision B's rows are denser than revision A's round the intake (runs/revb-route-2.rst), and its patch needs a start tile with more room, or fewer cells on the first value's path, before it can close.
