eco-repair-1
============

The first repair stage of the ECO called the router's setup and hold repair on the extracted edit, with every start cell and every unchanged net held, whether or not a changed path was short. The repair found one endpoint of release 1.1 under the margin in its own session (``u_hash.s1_rows_q[28]``, -9.0 ps, with both corners' extraction in one session), changed nothing, and yet took the wires off six nets that it had tried:

.. code-block:: text

   final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -9.045 |       -9.0 |      1 | u_hash.s1_rows_q\[28\]$_DFF_P_/D
   [WARNING GRT-1347] This repair removed the detailed wires of 6 net(s) that it changed. Run detailed_route to wire them again.
   eco: the repair added or resized 0 cells
   [ERROR RCX-0577] 7 faults of the layout; no parasitics are kept.

The final stage's extraction then stopped on the open nets. The repair stage now writes its extraction, reads it back as the final stage does (the flow's figure then agrees: +32.8 ps), and reports the worst setup and hold of every path through a new cell in every mode and corner. It calls the repair only when one of those is short of release 1.1's eco margins (5 ps of setup, 2 ps of hold), and then routes every net left without wires again. In eco-edit-2 no changed path is short, so the routed layout passes through unchanged. The repair branch itself has not been run on a short path.
