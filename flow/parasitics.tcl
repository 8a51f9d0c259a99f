# Layer resistance and capacitance for the parasitics that the skew step and the global route estimate from the
# global route. The kit's values come first.
source $platform/setRC.tcl
