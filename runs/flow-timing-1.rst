flow-timing-1
=============

The constraints give the ports' budgets from the register nearest the mean clock arrival, which they choose while they are read (``-reference_pin``). The top's flow read them when it loaded a stage, before any parasitics, and at the clock tree before it estimated the wires, so the choice fell on a register that was near the mean without wires and, with them, 114 ps after it. On the placed tree of d97df9f, func at SS read -89.1 ps of setup and -30.6 ps of hold when the constraints were read before the estimate, and -2.1 ps and +22.6 ps when read after it, as one corner a session (-0.9 ps, +22.6 ps) and sign-off read them. On the final top of top-route-3 the flow read -47.3 ps where sign-off read +20.9 ps. The flow now reads the modes again after each estimate and each extraction (0cd2029), and the global-route gate takes setup at 0 ps.

``make top-corner-timing`` times each stage of top-route-4 again with one corner a session and the constraints read after the parasitics, as sign-off does, and sign-off's own slack is given for the final layout:

.. list-table:: func, setup and hold WNS in ps, top-route-4
   :header-rows: 1

   * - Stage
     - Setup SS, flow
     - Setup SS, one corner
     - Hold FF, flow
     - Hold FF, one corner
     - Setup FF, flow
     - Setup FF, one corner
     - Hold SS, flow
     - Hold SS, one corner
   * - clock tree (placement estimates)
     - -2.7
     - -2.4
     - +9.7
     - +9.7
     - +240.0
     - +226.0
     - +25.8
     - +25.8
   * - global route (route estimates)
     - +26.0
     - +24.2
     - -0.1
     - -1.7
     - +237.2
     - +238.1
     - +13.9
     - +15.9
   * - final (extracted)
     - +42.8
     - +43.1
     - +10.6
     - +10.6
     - +226.3
     - +226.8
     - +21.1
     - +21.1

The two views agree within 2 ps at every stage but for setup at FF after the tree, 14 ps apart at some 230 ps of slack: the flow's session picks one reference register for both corners, and at FF after the tree another register lies nearer the fast corner's mean. Sign-off of the final layout (top-signoff-2) reads +47.2 ps of setup at SS and +10.2 ps of hold at FF.
