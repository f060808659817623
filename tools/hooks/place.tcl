# timing and repairs of the placer read setup as sign-off will
set_signoff_aim
