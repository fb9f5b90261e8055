# irq's pin shape moved by one track
/^  PIN irq$/,/^  END irq$/s/RECT  \([0-9.]*\) /RECT  9.999 /
