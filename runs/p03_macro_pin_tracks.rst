p03: macro pins kept off the M5 tracks
======================================

The p02 netlist was taken through the stock clock tree and routing to see whether the pin
channels route. Detailed routing left 275 violations, all at the pins of the west link
memory (metal and corner spacing on M4 between its pin wires and its own supply stripes):

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_011889_ net:VDD
       bbox = (213.1360, 102.0240) - (213.1570, 102.0480) on Layer M4

The macro's M4 supply stripes end 24 nm from its pin column. An M5 track ran over the pins,
and the router put each pin's via there, whose M4 enclosure reaches the stripe. A bring-up
run had shown the same at the other link memory, which also had a track over its pins. The
floorplan now moves the row start and the channels by a few nanometres so that every pin
column lies at least 8 nm from an M5 track (channels 8.128 and 3.256 um).

================================= ========== ==========
figure                            before     after
================================= ========== ==========
detailed-route violations         275        0
global-route edges over capacity  473        252
================================= ========== ==========

Only routing was judged here: the clock tree was the stock one, and timing after routing and
the sign-off checks were not run.
