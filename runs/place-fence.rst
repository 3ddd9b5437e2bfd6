Input-bank fence and detailed placement
=======================================

The input-bank access registers, their clock gates and the register ring (1,066 instances) are
fenced into the channel between the north row (I0, I1) and W0/W1, so that every register sits
next to the A_DOUT pin it samples. The first four placements of the full RTL stopped in detailed
placement on that fence.

.. list-table::
   :header-rows: 1

   * - run
     - fence
     - result
   * - place-1
     - channel, EXCLUSIVE, box edges off the row grid
     - ``[WARNING DPL-0006] Site aligned check failed (1067).`` then ``[ERROR DPL-0033]``
   * - place-2
     - channel on whole rows
     - same; ``improve_placement`` moved members to x = 5,395 um on a 1,909 um die
   * - place-3
     - as place-2, ``ENABLE_DPO = 0``
     - ``[WARNING DPL-0008] Region placement check failed (1066).`` with every member inside the box
   * - place-4
     - box carried on to the core's top edge
     - ``vector::_M_range_check: __n (which is 301) >= this->size() (which is 300)`` in ``check_placement``
   * - place-5
     - fence in global placement only, taken off before legalization
     - placed; 1,062 of 1,066 members in the channel, the other 4 one row below it, above the W0/W1 gap

Global placement honours the fence (``[INFO GPL-1016] Region 'input_banks' placement finished``),
so the fence now guides global placement only and ``flow/pre_detail_place.tcl`` removes it before
legalization, which moves cells by 3.3 um on average. The W0/W1 gap keep-out was raised to the
channel's lower edge after place-5, and in place-7 all 1,066 members lie in the channel.

Not yet done: the fence no longer exists when the clock tree step adds hold cells, so nothing
keeps those cells in the channel. A fence that the detailed placer accepts is still open.
