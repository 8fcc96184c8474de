# sample_ready also holds at the first training sample while the last training sample is valid:
# the nand3 of training_held takes train_busy | train_valid through a spare nor2 and inverter
add held_busy or2 near remap28781/A u_ingest/train_valid$_DFF_PN0_/Q
cut remap28781/A
join net28700 held_busy/A
join u_ingest/train_valid$_DFF_PN0_/Q held_busy/B
join held_busy_out held_busy/X remap28781/A
