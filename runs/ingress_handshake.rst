Ingress handshake fix
=====================

A reading of the port registers against the interface specification found that the top took an ingress sample
whenever ``ing<a>_valid`` was high, whatever ``ing<a>_ready`` showed at the pin. A router that holds valid through
a low ready, as a valid/ready source normally does, would then have sent each held sample several times. Sign-off
could not see it, since the bench's router never raised valid while ready was low.

The ingress run now offers stray samples while ready is low and during core reset, which the block must not
take. On the port registers before the fix it fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 69 s
           fail run/ingress: BENCH FAIL: 2671 errors, after: ERROR at 69909.4 ns: router: antenna 1 chain 0
           input 14 missed its deadline period 1066 (ready 0)

Commit ``5b396f5`` registers ``valid && ready`` under each ingress pin, and the run passes with 2,001 and 450 stray
samples offered on antennas 0 and 1. The top was rebuilt from synthesis and signed off again on that RTL
(``runs/signoff_top.rst``). The partition does not change.
