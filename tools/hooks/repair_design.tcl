# scan_en and test_mode are held by case analysis in every mode, and laypnr
# buffers such port nets only with -case_ports (RSZ-9702)
repair_design -case_ports
