Channel fences
==============

The plan keeps unrelated logic out of the channels between facing pin
edges. A soft blockage would also keep the channel's own logic out at global
placement, so we tried exclusive regions instead: one per quad channel with
both acc pairs of its lane (3,291 cells), and one per map channel with the
cells on nets private to one bank pin (692 cells). Repair buffers inside a
fence were to join it before legalization.

With the fence boxes spanning the whole gap between the macros (halos
included), the placer diverged in the map channels::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
          730 |   2.6018 |  4.514872e+06 |   +0.00% |  1.97e+04 |  (map_channel_0)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

With the boxes stopped at the halos, so that they hold rows only, the quad
channel counted most of its area as blocked::

    [INFO GPL-0015] Region area:                111278.400 um^2
    [INFO GPL-0017] Fixed instances area:        76291.891 um^2
    [INFO GPL-0019] Utilization:                   152.311 %
    [ERROR GPL-0301] Utilization 152.311 % exceeds 100%.

Both runs stopped in global placement, about 5 minutes in. We took the fences
out again and placed as before. Without them the acc pairs land 70 to 90%
in their own quads and the SRAM read paths meet with 0.69 ns or more, so the
channels stay open for now.

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - result
   * - placement at the regrown outline
     - none
     - placed, functional WNS +0.299 ns
   * - fences on the whole gap
     - 4
     - GPL-0305 in global placement
   * - fences on the rows
     - 4
     - GPL-0301 in global placement

Not tried: fences on the quad channels alone, and partial blockages with a
density limit. The 72 dummy instances that the placer put into the quad
region are not explained.
