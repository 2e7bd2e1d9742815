RGMII timing
============

Each port receives through five DELAYG and IDDRX1F pairs clocked by its own RXC.
RXC enters on a PCLKT pin and reaches the I/O registers through a DCCA and a global
network. Each port transmits through six ODDRX1F on tx_clk, and the sixth forwards
TXC with constant 1 and 0 on its inputs. The PHYs add the RGMII clock delay in both
directions, so RXC arrives centred on the data and TXC leaves edge aligned with it.
Both budgets are per clock edge, with a unit interval of 4.0 ns.

The routed delays below come from ``make top-pnr`` with the stand-in core at seed 1,
on grade 8 unless a grade 7 figure is given (``SPEED=7``). That target runs
``scripts/flow/rgmii_delays.py`` after routing, which writes the delays of every RGMII
clock and data net to ``build/top/rgmii_delays.txt`` and stops the run if any I/O
register is missing. The grade 7 run routed every net to the same delays except the
RXC of port 7.

Receive
-------

We take times from an RXC edge at the pin. The PHY holds the data valid from Ts
before that edge to Th after it, and board skew b eats into both sides. Inside the
device the clock reaches the IDDRX1F a time Δ after the undelayed data, and DELAYG
adds D to the data. The margins are then

::

   setup margin = Ts - b + Δ - D - tSU
   hold margin  = Th - b - Δ + D - tH

and they are equal when D = Δ + (Ts - Th)/2 - (tSU - tH)/2. DEL_VALUE is D over the
DELAYG step, rounded, and never below zero.

The routed delays give Δ as the route from the RXC pad into the DCCA, plus the
global network, less the route from the RXD pad into its IDDRX1F. The PIO input
buffers are LVCMOS25 on both pins and cancel.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Routed delay (ns)
     - Ports 0 to 6, 8 to 11
     - Port 7
   * - RXC pad to DCCA
     - 0.250
     - 0.946
   * - DCCA to IDDRX1F clock, global network
     - 0.000
     - 0.000
   * - RXD or RX_CTL pad to IDDRX1F data
     - 0.100
     - 0.100
   * - Δ
     - 0.150
     - 0.846

With Ts = 1.0 ns, Th = 0.8 ns and the grade 8 register figures, D = 0.150 + 0.100 -
0.054 = 0.196 ns, which is 8 steps of 25 ps. Grade 7 gives 0.181 ns, and 8 steps
leave its margins 38 ps apart, so both grades use 8. That is the default of
``DATA_DELAY_STEPS`` in ``rx_port`` and ``rgmii_rx``, and DEL_MODE is USER_DEFINED
because nextpnr writes DEL_VALUE alone.

.. list-table::
   :header-rows: 1
   :widths: 46 13 13 28

   * - Term (ns), ports other than 7
     - Setup
     - Hold
     - Source
   * - PHY window at the pins (TsetupR, TholdR)
     - 1.000
     - 0.800
     - ASSUMED
   * - Board skew, RXC to RXD
     - -0.100
     - -0.100
     - ASSUMED
   * - Clock later than data (Δ)
     - +0.150
     - -0.150
     - routed delays
   * - DELAYG, 8 steps
     - -0.200
     - +0.200
     - step ASSUMED
   * - IDDRX1F, grade 8
     - -0.305
     - -0.197
     - Trellis database
   * - Margin, grade 8
     - 0.545
     - 0.553
     -
   * - IDDRX1F, grade 7
     - -0.353
     - -0.215
     - Trellis database
   * - Margin, grade 7
     - 0.497
     - 0.535
     -

Port 7 is the exception. The Trellis database has no arc from its pad (D11, PCLKT1_1) to
the PCLKT input of the top edge, although the wire from that input to TDCC3, TDCC6 and TDCC8
exists. nextpnr can therefore bring this clock to a DCCA only through general routing and
the fabric clock input G_JTLQPCLKCIB0, which feeds TDCC1, TDCC2 and TDCC8. Left to the
tools its DCCA landed on TDCC3, TDCC0 and TDCC5 in different runs, 0.946, 0.679 and 1.043 ns
of routing from the pad, and with the site fixed at TDCC8 the router still chose 0.574 ns on
three seeds and 0.945 ns on a fourth. Two scripts now remove the choice:

* ``scripts/flow/place_clocks.py`` binds all twelve receive DCCAs before packing, port 7's
  at TDCC8 and the others at a site on their dedicated PCLKT route.
* ``scripts/flow/route_clocks.py`` binds and locks the nine pips of the 0.574 ns path from
  the pad into TDCC8 before the router starts.

With 0.574 ns, D = 0.474 + 0.046 = 0.520 ns, or 21 steps (``RX_DELAY_STEPS_LONG``). Grade 7
wants one step less, within the check's tolerance. Whether the silicon has the dedicated
arc that the database lacks is not known, and it does not matter for this image, because
the bitstream programs the fabric path.

Every full place and route runs ``scripts/flow/rgmii_delays.py`` after routing and
``scripts/flow/rgmii_check.py`` on its output, which fails the run when a port's routed
clock needs more than two steps more or less than the value it has.

Transmit
--------

TXC and the data leave through the same ODDRX1F type and the same LVCMOS25 output
buffer, on the same tx_clk global. The skew at the pins is therefore the difference
in clock arrival at the six ODDRX1F of a port, plus the mismatch of their output
paths. The PHY adds the TXC delay and accepts the data within TskewT of the clock.

.. list-table::
   :header-rows: 1
   :widths: 46 13 13 28

   * - Term (ns)
     - Grade 8
     - Grade 7
     - Source
   * - Allowed skew at the transmitter (TskewT)
     - 0.500
     - 0.500
     - ASSUMED
   * - Clock arrival difference, six ODDRX1F
     - 0.000
     - 0.000
     - routed delays
   * - ODDRX1F clock to output, spread
     - -0.004
     - -0.004
     - Trellis database
   * - LVCMOS25 output buffer, spread
     - -0.030
     - -0.003
     - Trellis database
   * - Board skew, TXC to TXD
     - -0.100
     - -0.100
     - ASSUMED
   * - Margin, either side
     - 0.366
     - 0.393
     -

Sources
-------

* The PHY window is TsetupR and TholdR of "Reduced Gigabit Media Independent
  Interface (RGMII) Version 2.0", section on timing specifics, and TskewT is from the
  same table. They stand for the PHY data sheet until a PHY is chosen. We take TholdR
  as 0.8 ns, the smaller of the two values that the project has used, and all three
  are ASSUMED.
* The IDDRX1F setup and hold and the ODDRX1F and output buffer delays are the figures
  for IOLOGIC and PIO in the Trellis timing database, which nextpnr uses. They stand
  in for the generic DDR X1 figures of the "ECP5 and ECP5-5G Family Data Sheet",
  section on external switching characteristics, which we could not confirm from a
  stored copy. A spread is the difference between the smallest and largest of the
  three values the database gives for one path, taken as the mismatch between two
  pins.
* The DELAYG step of 25 ps is ASSUMED, because we could not confirm it from the
  family data sheet either.

What the budget leaves out
--------------------------

* nextpnr gives every global net a delay of zero, and the Trellis database has no
  figures for the primary clock network. Δ therefore holds only the route into the
  DCCA, and the real insertion of the RXC global is missing. Every 25 ps that it adds
  moves one step of margin from hold to setup, and DEL_VALUE must rise by one step to
  recentre. The same gap hides any skew of tx_clk between the six ODDRX1F of a port.
* For the data pad net, nextpnr's detailed timing report gives 0.6 ns, while the
  router's own figure, which the script reads for both clock and data, is 0.1 ns.
  With 0.6 ns, Δ would be -0.350 ns and the grade 7 setup margin at 8 steps would be
  -0.003 ns. We use the router figure because clock and data are then measured the
  same way.
* The intrinsic delay of DELAYG at zero steps is not modelled.
* The figures are single values from one corner, and nextpnr does not analyse hold
  or time the pins against the I/O registers. Neither budget is checked by place and
  route.
* The value of DEL_VALUE has not been checked on a board. A sweep of
  ``DATA_DELAY_STEPS`` over the received frames of one port would locate the real
  window.
