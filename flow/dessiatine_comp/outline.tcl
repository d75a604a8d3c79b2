# Frozen outline of the compensated derivative, read by the floorplan stage.
# The outline froze with the derivative's RTL at a0d8362: the core that 53% starting utilisation gave on
# its first synthesis, 257.202 x 171.450 um (4,763 sites x 635 rows), die 261.522 x 175.770 um with the
# 2.16 um margin. A later synthesis keeps it, whatever area its cells take.
set frozen_core {257.202 171.450}
