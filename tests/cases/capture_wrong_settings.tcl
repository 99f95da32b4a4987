# Capture settings of the carrier group whose last constraints file is a
# copy that names a port the group lacks (CAPTURE_WRONG_SDC): the placement
# checks must fail on that name.
source flow/carrier_group.tcl
set capture_sdc [lreplace $capture_sdc end end $::env(CAPTURE_WRONG_SDC)]
