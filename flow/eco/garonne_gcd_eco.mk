# The top with the late ECO's row partition in its four places: the top's
# own configuration, with the row partition's LEF, GDS and timing views
# taken from the row's ECO variant. The top's configuration reads them
# through PARTITION_RESULTS, whose every use expands late, so a definition
# after it takes effect. (A PARTITION_RESULTS with $(1) given on make's
# command line reached the flow's inner make already expanded, with $(1)
# empty, and its GDS merge stopped on results/asap7//base/6_final.gds.)
include $(dir $(lastword $(MAKEFILE_LIST)))../garonne_gcd/config.mk
PARTITION_RESULTS = $(WORK_HOME)/results/asap7/$(1)/$(if $(filter gcd_row,$(1)),eco,base)
