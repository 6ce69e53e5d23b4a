# Scan shift runs at 50 ns in every release, so the 100 MHz grade shifts as release 1.0 does.
source constraints/shift.sdc
