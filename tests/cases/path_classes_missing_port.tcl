# a class table that names a raster port the design does not have
set classes {
  raster_in "raster in (rs_data, rs_valid, rs_strobe)" {func/setup func/hold shift/setup shift/hold}
    {-from {ports rs_data[*] rs_valid rs_strobe}}
  raster_out "raster out (rs_ready)" {func/setup func/hold shift/setup shift/hold}
    {-to {ports rs_ready}}
}
