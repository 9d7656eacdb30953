Quassia-RSE
===========

Quassia-RSE sweeps physical memory for capabilities that point into freed
heap and clears their tags. The specification describes the design, the
interface document what is seen at its ports and registers, and the
integration notes what the chip around it must guarantee.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   bus_plan
   protocol_models
   design_review
