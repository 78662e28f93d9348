# ----------------------------------------------------------------------------
# extraction.tcl  Extracted parasitics of a routed database at each corner
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one, nominal model. Sign-off extracts the
# slow corner with the maximum RC and the fast one with the minimum (its
# timing guide, item "corners, parasitics"); with one nominal SPEF for both
# corners the flow read setup 0.176 ns (route-r2) and 0.215 ns (route-r5)
# better than sign-off. So each corner's SPEF here is the nominal
# extraction with its resistance and capacitances scaled by that corner's
# factor in RC_SCALE ("corner factor" pairs; a corner that is not listed
# keeps the nominal values).

# The factor of a corner, by the first word of its name
proc rc_scale {corner} {
    set key [lindex [split $corner _] 0]
    foreach {name factor} $::env(RC_SCALE) {
        if {$name eq $key} { return $factor }
    }
    return 1.0
}

# Extracts the linked database once and writes one SPEF for each corner,
# named STEM_CORNER.spef; returns the files in the order of CORNERS.
proc write_corner_spefs {stem corners} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set files {}
    foreach corner $corners {
        # adjust_rc scales the values of the extraction itself, not those of
        # an earlier adjustment, so each corner takes its own factor.
        set factor [rc_scale $corner]
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        set file ${stem}_$corner.spef
        write_spef $file
        lappend files $file
    }
    return $files
}

# Reads one SPEF for each of the session's corners
proc read_corner_spefs {files} {
    foreach corner $::stage_corners file $files {
        read_spef {*}[expr {[llength $::stage_corners] > 1 ? [list -corner $corner] : {}}] $file
    }
}
