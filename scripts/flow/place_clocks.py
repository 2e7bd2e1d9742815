# Every receive DCCA is bound here, before packing. Setting only the BEL attribute is not
# enough: the packer places the DCCAs that it adds for tx_clk and core_clk before the placer
# reads those attributes, and when one of them takes a reserved site the static placer stops
# on checkBelAvail.
#
# Each site is one that the pin's dedicated PCLKT route reaches. Port 7 is the exception
# because the device database has no arc from its pad (D11, PCLKT1_1) to the PCLKT input,
# so it enters TDCC8 through the fabric, on the route that scripts/flow/route_clocks.py fixes.

RX_DCC_SITES = {
    0: "X3/Y46/LDCC2",
    1: "X3/Y46/LDCC3",
    2: "X3/Y46/LDCC0",
    3: "X3/Y46/LDCC1",
    4: "X67/Y0/TDCC2",
    5: "X67/Y0/TDCC0",
    6: "X67/Y0/TDCC1",
    7: "X67/Y0/TDCC8",
    8: "X123/Y46/RDCC10",
    9: "X123/Y46/RDCC1",
    10: "X123/Y46/RDCC2",
    11: "X123/Y46/RDCC3",
}

for port, site in RX_DCC_SITES.items():
    name = f"u_clock_reset.g_rx_clock[{port}].u_rx_dcca"
    if name not in ctx.cells:
        raise RuntimeError(f"place_clocks: no cell {name}")
    if ctx.getBelType(site) != "DCCA" or not ctx.checkBelAvail(site):
        raise RuntimeError(f"place_clocks: {site} is not a free DCCA site")
    cell = ctx.cells[name]
    cell.setAttr("BEL", site)
    ctx.bindBel(site, cell, STRENGTH_USER)
