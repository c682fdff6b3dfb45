r22: releases 1.0, 1.1 and 2.0 rebuilt with the derivative's settings
=====================================================================

The derivative made the buffer macro, the core size, the trees' trunk
repeaters and the macro pairs' pitch grid into settings, and scaled the
north pins' offsets with the core's width. With the settings unset every
stage must give the released files again. We ran, in the checkout with the
changes of ``68ea52b`` (the stamps of every stage had changed, so each
stage ran)::

    make final eco grade-final THREADS=8

It took 16 minutes. Every file had its release's checksum (first eight hex
digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesis
     - DEF
     - Netlist
     - GDS
   * - 1.0
     - ``539d3cb9``
     - ``92b5b3af``
     - ``5cb6ca08``
     - ``e320933e``
   * - 1.1
     - ``afbc8845``
     - ``ad733777``
     - ``c4bd0cf8``
     - ``5c6787f9``
   * - 2.0
     - ``963a1b5f``
     - ``73b84d44``
     - ``b86cb6aa``
     - ``74ef305d``

An earlier rebuild, with the macro, core size and repeater settings but
before the pair grid and the pin scale, had given the same sums.
