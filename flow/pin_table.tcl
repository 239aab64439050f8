# PIN TABLE
# One row a port, bus or bus slice, lowest bit first. Start is in um along the edge: y on the west, east and notch
# side edges, x on the north and south edges. On the notch edges it counts from the inner corner outward. A start of
# "next" continues one pitch after the row above, and "channel" centres the rows from there on in the SRAM channel
# nearest the middle of the die. West and east pins stay above the array in the reduced outline too.
set pin_table {
    near_valid        west         900.48   5.04   Metal3
    near_data         west         next     5.04   Metal3
    far_valid         north        60.00    4.80   Metal2
    far_data          north        next     4.80   Metal2
    hit_valid         south        channel  1.44   Metal2
    hit_config        south        next     1.44   Metal2
    hit_orbit         south        next     1.44   Metal2
    hit_data          south        next     1.44   Metal2
    trig_valid        notch_floor  12.00    2.88   Metal2
    trig_status       notch_floor  next     2.88   Metal2
    trig_data[14:0]   notch_floor  next     2.88   Metal2
    trig_data[31:15]  notch_side   12.18    2.52   Metal3
    clk               east         877.80   2.52   Metal3
    rst_n             east         next     2.52   Metal3
    scan_en           east         next     2.52   Metal3
    test_mode         east         next     2.52   Metal3
    scan_in           east         next     2.52   Metal3
    scan_out          east         next     2.52   Metal3
}
