# INPUT DRIVERS
# Every input, clocks included, is driven by a BUFx4 of the neighbouring block. Timing views are written without this
# file, because the view folds the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
