route-2: unconstrained slip FIFO endpoints
==========================================

With the fixes of route-1 every electrical and clock item passed, but 47 endpoints lost their checks::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 47 endpoints are unconstrained: u_transmit.u_slip_fifo.u_slip_ram.u_ram/waddr_in[0], ...

The register file has two clock pins. The clock script gathered them per instance with ``dict lappend`` on a
nested key, which kept only the last pin, so ``wclk`` was taken off the tree and never put back. The netlist
showed ``.rclk(clknet_macro151055)`` and no ``wclk``. The pins are now gathered in a list, the second pin joins
the first one's branch, and the script stops if any SRAM clock pin is left off its branch.

=========================  ==========  ==========
sign-off item              route-2     route-4
=========================  ==========  ==========
constrained                17 of 19    19 of 19
=========================  ==========  ==========
