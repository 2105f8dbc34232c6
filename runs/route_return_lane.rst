Routing across the return buffers
=================================

The first routed pass (RTL ``90d46a8``, :doc:`route_first`) met timing but
left 24 pins over the 320 ps slew limit at the slow corner. Each sat on a net
from the eastern pin channel of the return buffers to the western one, which
detailed routing had taken up over the buffers and into the request lane,
200 to 280 um for a 75 um span. The same flow on the next RTL (``17e6db0``)
did worse: detailed routing stopped with 188 markers, 93 of them shorts and
nearly all on M6 over ``u_buffer0`` to ``u_buffer2``, and extraction then
refused the layout.

M6 is the only horizontal routing layer over the buffer macros, whose
obstructions cover M1 to M4. A census of the placed design counted 781 nets
in the return lane that span the middle pair of buffers, against 732 M6
tracks over a macro's 46.8 um height, of which the macro grid's M6 straps at
a 5.4 um pitch took about 100. Most of those nets are the 256-bit write data
to the western pair and the read data of both eastern macros, which synthesis
merges into one multiplexer next to the queue.

Three changes followed, each judged on its own run:

- The macro grid over the return buffers has one M6 strap pair every 16.2 um
  in place of 5.4 (each buffer draws about 5 mA). Detailed routing then ended
  with no marker in its first round. The flow keeps two more rounds in
  reserve, each of which goes on from the last one's wires.
- A stage after detailed routing repairs slew, load and timing on extracted
  wires and routes the changed nets again (``flow/route_repair.tcl``). Tried
  first on the routed database of ``route_24``, it cleared the 29 slew pins
  there in 34 s and added 20 ps of setup slack.
- The worst paths then ran from the return path's write pointer through the
  9-bit empty compare and the commit choice to the select of the 256-bit
  queue input, and over the buffers to the queue (-107.9 ps). The RTL now
  registers the empty and same-macro flags from the next pointers and holds
  the macro of a read in flight one-hot (``00917ea``). Ports behave as
  before, and the bench passes its 16 items. A variant that kept the binary
  macro select reached -25.1 ps at global route against +62.0 ps, so the
  one-hot select stays, at 1,843 more cells.

A last run found the scan outputs on the tie cell again. The scan stitch had
reused a name for the loop that removed the old port buffers, and connected
each scan output back to the tie. The stitch now checks that every scan
output ends its chain and prints the chain count, and the scan flush
simulation catches the fault as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route WNS (ps)
     - Router markers
     - Final WNS / TNS, slow (ps)
     - Final hold WNS, fast (ps)
   * - ``17e6db0``, first strap pitch
     - -23.6
     - 188
     - no extraction (151 shorts)
     - n/a
   * - ``17e6db0``, M6 straps at 16.2 um, routed repair
     - -140.0
     - 0
     - -107.9 / -2,411
     - +15.1
   * - ``00917ea``, chains left open by the stitch fault
     - +62.0
     - 0
     - +88.1 / 0
     - +16.8
   * - ``00917ea``, final
     - +35.0
     - 0
     - +18.2 / 0
     - +15.1

Sign-off's timing subset on the final run of ``00917ea``
(``--only slack,electrical,clocks``, all three modes at the slow, typical and
fast corners) gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   slew, capacitance and fanout (the pending slew row removed)

The figures at the slow corner rest on typical-only macro views and are
estimates where a path touches a macro.
