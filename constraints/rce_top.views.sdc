# units: ps and fF, as the ASAP7 libraries

# timing views for the chip: the function mode without port drivers
# A driver on the clock port would enter every arc of the timing model.
set port_drivers 0
source constraints/rce_top.func.sdc
