# bit 0 of the turned sum (turned[11]) is cleared in the six registers that hold it: their data
# pins take the bit inverted, so each goes to the nearest tiehi and the rotation's bit drives nothing
tie u_prefilter/_58622_/A2 high
tie u_prefilter/_58623_/A2 high
tie u_prefilter/_59280_/A2 high
tie u_prefilter/_59319_/A2 high
tie u_prefilter/_59320_/A2 high
tie u_prefilter/_59321_/A2 high
