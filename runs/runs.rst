=====================================
Yushan-EST Runs
=====================================

1. Run table
============

Each run that decided something is listed in the following table, with its record.
Slack is the worst at the slow corner (setup) and the fast corner (hold), in ps.
Overflow is global-route overflow in gcell edges short of tracks, and DRC is the
detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 083243b, lanes 1 to 3
     - Synthesis
     - +22 / +22 / 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 52,832 / 66,378 / 79,840 cells
     - `01_lanes.rst`_
   * - 2
     - eaa053b, two lanes
     - Placement
     - +28.7
     - 0
     - n/a
     - 6 edges over 100%, 0 short
     - n/a
     - 53.4% utilization
     - `02_first_placement.rst`_
   * - 3
     - 1acaf5f, one lane
     - Routed, whole sign-off
     - +36.0
     - 0
     - +0.9
     - 0
     - 0
     - 59,634 cells, 54.1%
     - `03_first_signoff.rst`_
   * - 4
     - 5b92e21, one lane
     - Routed, SIGNOFF PASS
     - +36.8
     - 0
     - +11.2
     - 0
     - 0
     - 59,859 cells, 54.1%
     - `04_port_buffers.rst`_
   * - 5
     - 82cc243, one lane
     - Clean rebuild, SIGNOFF PASS
     - +36.8
     - 0
     - +11.2
     - 0
     - 0
     - 59,859 cells, 54.1%
     - `05_release_rebuild.rst`_
   * - 6
     - 0722749, one lane
     - Routed, whole sign-off (faults failed, passed on rerun)
     - +33.2
     - 0
     - +1.9
     - 0
     - 0
     - 59,448 cells, 54.1%
     - `06_closure.rst`_
   * - 7
     - ed87cb3 (release 1.0), one lane
     - Clean rebuild, SIGNOFF PASS at the release bars
     - +33.2
     - 0
     - +1.9
     - 0
     - 0
     - 59,448 cells, 54.1%
     - `07_release.rst`_

   * - 8
     - fdc9187 (release 1.1), ECO on run 7's routed database
     - Clean rebuild, both releases SIGNOFF PASS at the release bars
     - +33.2
     - 0
     - +12.5
     - 0
     - 0
     - 59,791 cells, 54.1%
     - `08_release_1_1.rst`_

   * - 9
     - 430a52b (release 1.2), metal only on run 8's routed database
     - Clean rebuild, three releases SIGNOFF PASS at the release bars
     - +33.2
     - 0
     - +12.5
     - 0
     - 0
     - 59,791 cells, 54.1%
     - `09_release_1_2.rst`_
   * - 10
     - 9305203 (1.125 GHz grade), new base at 888.88 ps
     - Clean rebuild, four configurations SIGNOFF PASS at the release bars
     - +50.3
     - 0
     - +12.3
     - 0
     - 0
     - 61,503 cells, 53.5%
     - `10_grade_1125.rst`_
   * - 11
     - 44e9f18 (release 1.3), gated SRAM and unit clocks
     - Clean rebuild, five configurations, SIGNOFF PASS at the release bars (release 1.3 after its fault was mended, 302c0ed)
     - +31.2
     - 0
     - +12.3
     - 0
     - 0
     - 62,638 cells, 53.4%
     - `11_release_1_3.rst`_
   * - 12
     - a63d264 (release 1.4), gated groups clocked with the ungated registers
     - Clean rebuild, six configurations SIGNOFF PASS at the release bars
     - +42.7
     - 0
     - +12.5
     - 1 edge one track over, 0 short
     - 0
     - 61,017 cells, 53.4%
     - `12_release_1_4.rst`_
   * - 13
     - 0f59409 (release 1.5), two-user removal and AXI4-Lite reset repaired
     - Clean rebuild, SIGNOFF PASS at the release bars
     - +44.9
     - 0
     - +12.6
     - 1 edge one track over, 0 short
     - 0
     - 65,707 cells, 54.4%
     - `13_release_1_5.rst`_
   * - 14
     - 728cad6 (release 1.6), every pass 7,783 cycles in frames of one to four users
     - Clean rebuild, SIGNOFF PASS at the release bars
     - +43.7
     - 0
     - +12.8
     - 1 edge one track over, 0 short
     - 0
     - 65,910 cells, 54.6%
     - `14_release_1_6.rst`_
   * - 15
     - 78806ad (release 1.6), interface 5.3 and 5.4 corrected, one RTL comment
     - Clean rebuild, same netlist and DEF as run 14, SIGNOFF PASS at the release bars
     - +43.7
     - 0
     - +12.8
     - 1 edge one track over, 0 short
     - 0
     - 65,910 cells, 54.6%
     - `15_release_1_6_handshake.rst`_

.. _01_lanes.rst: 01_lanes.rst
.. _02_first_placement.rst: 02_first_placement.rst
.. _03_first_signoff.rst: 03_first_signoff.rst
.. _04_port_buffers.rst: 04_port_buffers.rst
.. _05_release_rebuild.rst: 05_release_rebuild.rst
.. _06_closure.rst: 06_closure.rst
.. _07_release.rst: 07_release.rst
.. _08_release_1_1.rst: 08_release_1_1.rst
.. _09_release_1_2.rst: 09_release_1_2.rst
.. _10_grade_1125.rst: 10_grade_1125.rst
.. _11_release_1_3.rst: 11_release_1_3.rst
.. _12_release_1_4.rst: 12_release_1_4.rst
.. _13_release_1_5.rst: 13_release_1_5.rst
.. _14_release_1_6.rst: 14_release_1_6.rst
.. _15_release_1_6_handshake.rst: 15_release_1_6_handshake.rst
