# Standard-cell Liberty of the kit's current release
# The flow platform's lib folder holds an older release (0.1.3) of the same
# corners. Synthesis, repair, the partition's views and sign-off all read the
# kit's own files (0.1.4) by path, so every level is timed as chip integration
# times it. Set before the platform's configuration, whose lists use ?=.
KIT_CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
