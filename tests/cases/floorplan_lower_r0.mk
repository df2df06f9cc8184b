# lower bank row left unmirrored, so its pins face the core edge instead of the channel
export TCF_SRAM_LOWER_ORIENT = R0
