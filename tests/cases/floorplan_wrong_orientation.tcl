# Bank columns all in R0
# The west column of each pair then turns its pins away from its crossbar channel, which the floorplan check must refuse.
set bank_orientations {R0 R0 R0 R0}
