# Frozen outline of release 1.0, read by the floorplan stage.
# The outline froze with the RTL at 657a022: the core that 53% starting utilisation gave on that
# synthesis, 246.672 x 164.430 um (4,568 sites x 609 rows), die 250.992 x 168.750 um with the 2.16 um
# margin. A later synthesis keeps it, whatever area its cells take.
set frozen_core {246.672 164.430}
