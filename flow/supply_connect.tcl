# Repair leaves the supply pins of its new cells open, so they are connected here.
global_connect
