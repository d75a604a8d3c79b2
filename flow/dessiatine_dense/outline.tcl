# Frozen outline of the area-recovery derivative, read by the floorplan stage.
# The outline froze at 725ead3 after the trial: the core that 65% starting utilisation gave on that
# synthesis, 222.750 x 148.500 um (4,125 sites x 550 rows), die 227.070 x 152.820 um with the 2.16 um
# margin. A later synthesis keeps it, whatever area its cells take.
set frozen_core {222.750 148.500}
