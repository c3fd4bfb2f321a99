# INPUT CHECKS
# A check whose inputs are missing fails, so it can never pass on what it did not read.
proc check_fail {message} {
    puts "FAIL $::check_name: $message"
    exit 1
}

proc input_files {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        check_fail "$variable names no file"
    }
    foreach path $::env($variable) {
        if {![file readable $path]} {
            check_fail "cannot read $path ($variable)"
        }
    }
    return $::env($variable)
}

proc optional_files {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        return {}
    }
    return [input_files $variable]
}

# CORNER
set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
if {![dict exists {slow SS fast FF} $corner]} {
    check_fail "corner $corner is neither slow nor fast"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [optional_files CHECK_LEFS] {
    read_lef $lef
}

# TIMING VIEWS
# Every threshold flavour is read, because the layout may swap any cell to any of them. The
# delay-line macro has a typical view only, which serves at both corners.
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${kit_corner}_nldm_2*.lib*]]
    if {$libraries eq ""} {
        check_fail "no $flavor library at $kit_corner"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library [optional_files CHECK_LIBERTY] {
    read_liberty $library
}
