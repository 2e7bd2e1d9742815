# Run by nextpnr-ecp5 --pre-route. Port 7's receive clock reaches its DCCA through general
# routing, so the router may pick a different path on every seed (0.574 ns on three seeds,
# 0.945 ns on another) and RX_DELAY_STEPS_LONG would then be wrong. The 0.574 ns path is
# bound and locked here before routing.

NET = "rgmii_rxc[7]$TRELLIS_IO_IN"
PAD = "X69/Y0/PIOA"
DCCA = "X67/Y0/TDCC8"
PIPS = [
    "X69/Y0/0_0_JPADDIA_PIO->0_0_JDIA",
    "X69/Y0/0_0_JDIA->0_1_JQ0",
    "X69/Y1/0_0_JQ0->0_0_H01W0100",
    "X68/Y1/1_0_H01W0100->-3_0_H06W0303",
    "X62/Y1/3_0_H06W0303->0_0_H01W0100",
    "X61/Y1/1_0_H01W0100->0_0_JD7",
    "X67/Y0/-6_1_JD7->-67_0_G_JTLQPCLKCIB0",
    "X68/Y0/-68_0_G_JTLQPCLKCIB0->-68_0_G_TDCC8CLKI",
    "X67/Y0/-67_0_G_TDCC8CLKI->-67_0_G_CLKI_TDCC8",
]


def fail(message):
    raise RuntimeError(f"route_clocks: {message}")


if NET not in ctx.nets:
    fail(f"no net {NET}")
net = ctx.nets[NET]
users = []
iterator = iter(net.users)
while True:
    try:
        users.append(next(iterator))
    except StopIteration:
        break

# ENDPOINTS
if str(net.driver.cell.bel) != PAD:
    fail(f"{NET} is driven from {net.driver.cell.bel}, not {PAD}")
if len(users) != 1 or users[0].cell.type != "DCCA" or str(users[0].cell.bel) != DCCA:
    fail(f"{NET} must have its DCCA at {DCCA} as its only load")
source = ctx.getBelPinWire(PAD, str(net.driver.port))
sink = ctx.getBelPinWire(DCCA, "CLKI")

# PATH
wire = source
for pip in PIPS:
    if str(ctx.getPipSrcWire(pip)) != str(wire):
        fail(f"{pip} does not continue from {wire}")
    if not ctx.checkPipAvail(pip):
        fail(f"{pip} is already used")
    wire = ctx.getPipDstWire(pip)
if str(wire) != str(sink):
    fail(f"path ends on {wire}, not on the DCCA input {sink}")

ctx.bindWire(source, net, STRENGTH_LOCKED)
for pip in PIPS:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)
ctx.lockNetRouting(NET)
print(f"route_clocks: {NET} fixed on {len(PIPS)} pips from {PAD} to {DCCA}")
