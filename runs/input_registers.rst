Input registers ahead of the framing decision
=============================================

The first placement of the full design (K = 4, 38,138 cells, 57.1%
utilization) missed setup at SS in functional mode, with ideal clocks and the
placement's wire estimate:

::

    func: setup WNS -125.1 ps, TNS -14698 ps, hold WNS 10.7 ps
    func: failing endpoints by start and end
         34  la_valid -> u_stream_timing.pix1_record[*]$_DFFE_PP_/D
          2  la_valid -> u_stream_timing.u_record_queue.slot_age[*][11]$_SDFFCE_PN0P_/D
          1  la_valid -> u_stream_timing.u_record_queue.slot_record[*][10]$_DFFE_PN_/D

Every failing path started at an input pin. The pins arrive 380 ps into the
841.7 ps cycle, and the stream framing decided the record match, the queue
ages and the display record from them in the same cycle, through about 16
gate levels and a fanout of several hundred flops.

The streams now pass plain input registers (``dls_input_register``) before any
decision. That takes one of the four reserve cycles of the latency plan, which
goes from 16 to 17 stages, inside the limit of 20. The model, the cases and
the bench follow, and all ten runs stay bit-exact.

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
setup WNS, func, SS         -125.1 ps       +62.3 ps
setup TNS                   -14.7 ns        0
hold WNS                    +10.7 ps        +9.2 ps
placed cells                38,138          39,569
latency                     16              17
==========================  ==============  ==============

The first column comes from the placement of the RTL of commit ea5ae93, the
second from commit 3f1f673, both with ``make place`` at 8 threads.
