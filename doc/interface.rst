..
   ----------------------------------------------------------------------
   interface.rst : ports, registers and host protocol
   ----------------------------------------------------------------------

=============================================
Anticostia RSP Interface
=============================================

This document gives what is seen at the processor's ports, in its registers
and on its Ethernet link, fully enough to verify the design from. Where two
requests can meet on one address or resource, the outcome is stated, or the
order is stated to be free.

.. include:: interface/ports.rst
.. include:: interface/registers.rst
.. include:: interface/host.rst
