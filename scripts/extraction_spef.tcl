proc fail {message} {
  puts "extraction: FAIL  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing file $path"
  }
  return $path
}

set rules [need_file [setting EXTRACTION_RULES]]
set spef [setting EXTRACTION_SPEF]
file delete -force $spef

# layout, as a database or as technology LEF and DEF
if {[info exists ::env(EXTRACTION_DB)] && $::env(EXTRACTION_DB) ne ""} {
  read_db [need_file $::env(EXTRACTION_DB)]
} else {
  read_lef [need_file [setting EXTRACTION_LEF]]
  read_def [need_file [setting EXTRACTION_DEF]]
}

# cut resistances as the sign-off extraction sets them, the maxima of the SG13G2 Process Specification,
# section 2.14, so that the rules file is the only difference from its parasitics
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    fail "the technology has no layer $layer"
  }
  $found setResistance $ohms
}

# one corner, the rules file's only model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
need_file $spef
puts "extraction: wrote $spef with $rules"
