# Covellite-EQ speed grades
#
# Each grade is the same design closed at its own compute clock period, in
# ps; every port budget and crossing bound of the compute clock is derived
# from it. g17 is release 1.0's grade (17 GBd per polarization) and g19 the
# 19 GBd grade. The Tcl or environment variable GRADE names the grade; with
# neither set, the constraints are those of g17.
set grade_periods {g17 941 g19 842}

if {[info exists ::GRADE] && $::GRADE ne ""} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
} else {
    set grade g17
}
if {![dict exists $grade_periods $grade]} {
    error "grades: no speed grade '$grade'; the grades are [dict keys $grade_periods]"
}
set grade_period [dict get $grade_periods $grade]
