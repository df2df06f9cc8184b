# worst slack of each port group, as "group check slack" lines. Paths between
# two ports make a group of their own, so that an exception through an inner
# pin, which a view's ports cannot carry, shows there alone
proc port_slacks {} {
  set groups {
    samp_d {samp_d[*]} -from
    rec_d {rec_d[*] rec_valid} -to
    spi_in {spi_mosi spi_cs_n} -from
    spi_miso spi_miso -to
    resets {rst_n io_rst_n} -from
    port_to_port {} -through
  }
  set lines {}
  foreach {group names side} $groups {
    foreach delay {max min} {
      if { $side == "-through" } {
        set selection [list -from [all_inputs] -to [all_outputs]]
      } else {
        set selection [list $side [get_ports $names]]
      }
      set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 10000 -endpoint_path_count 50 -unique_paths_to_endpoint]
      set worst ""
      set between ""
      foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if { ($side == "-from" && [$end is_top_level_port]) || ($side == "-to" && [$start is_top_level_port]) } {
          continue
        }
        set slack [get_property $path slack]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
          set between "[get_full_name $start] [get_full_name $end]"
        }
      }
      set check [dict get {max setup min hold} $delay]
      if { $worst == "" } {
        lappend lines "$group $check none"
      } elseif { $side == "-through" } {
        lappend lines "$group $check [format %.3f $worst] $between"
      } else {
        lappend lines "$group $check [format %.3f $worst]"
      }
    }
  }
  return $lines
}

# masters with no logic: fill, taps, end caps, antenna diodes, pad fillers,
# corners and bond pads; tie cells and supply pads are kept
proc physical_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach type {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP* PAD_SPACER COVER*} {
        if { [string match $type [$master getType]] } {
          lappend masters [$master getName]
        }
      }
    }
  }
  return $masters
}

# reads a view, and fails on a missing or empty file and on any error or
# warning of the reader
proc read_view {reader file} {
  if { ![file exists $file] || [file size $file] == 0 } {
    error "view $file is missing or empty"
  }
  sta::redirect_string_begin
  set failed [catch { {*}$reader $file } message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    error "view $file: $message"
  }
  if { [regexp -line {^(Warning|\[WARNING).*$} $messages warning] } {
    error "view $file: $warning"
  }
}
