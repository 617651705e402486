# Read the exported settings of a flow configuration file and of the files
# that it includes, in make's order, so that a later line overrides an
# earlier one. $(PROJECT_DIR) in an include path is the given project folder.
# ::config_origin tells which file set each name.
proc read_flow_config {path project_dir} {
  if {![file exists $path]} {
    error "no configuration file $path"
  }
  set settings [dict create]
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      set included [string map [list {$(PROJECT_DIR)} $project_dir] $included]
      set settings [dict merge $settings [read_flow_config $included $project_dir]]
    } elseif {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
      dict set ::config_origin $name [file normalize $path]
    }
  }
  return $settings
}

# A setting that belongs to one configuration alone must stand in that file.
proc own_setting {settings path name} {
  if {![dict exists $settings $name]} {
    error "[file tail $path] sets no $name"
  }
  if {[dict get $::config_origin $name] ne [file normalize $path]} {
    error "[file tail $path] takes $name from [file tail [dict get $::config_origin $name]]"
  }
  return [dict get $settings $name]
}
