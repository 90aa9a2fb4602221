# Honeyeater-GPD 1,200 MHz grade: settings that differ from the released block

set func_sdc constraints/honeyeater_gpd_1200.func.sdc
