Kit views shared with sign-off
==============================

The first early sign-off run on the placed sector stopped before any check, while reading our
DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Our flow had read the technology LEF from the PDK, whose via rules are named ``viaTop1Array``
and ``viaTop2Array``. Sign-off reads the open flow's IHP platform, whose LEF names them
``viagen56`` and ``viagen67`` and sets a TopMetal1 pitch of 2.28 um in place of 3.28 um. The
grid's generated vias therefore did not exist for sign-off.

We now read every LEF and Liberty file, in synthesis, layout and the equivalence check, from
the platform folder. Note that the platform's technology LEF has no TopMetal2 spacing table,
so the TM2.bR rule is not seen by the router and has to be measured on the final layout.

============================ ============== ==============
Early sign-off, sector        PDK views      platform views
============================ ============== ==============
placement, sdc, constrained   error          pass
exceptions                    error          pass
============================ ============== ==============
