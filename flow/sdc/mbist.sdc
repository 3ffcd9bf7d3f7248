# Kakamega-IFP memory test mode

# The March test runs at the full core rate with the link, the output link and the scan controls as in operation
source [file join [file dirname [info script]] func.sdc]
