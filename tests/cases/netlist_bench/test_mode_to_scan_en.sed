# Connect every cell input that test_mode drives to scan_en instead
s/(test_mode)/(scan_en)/g
