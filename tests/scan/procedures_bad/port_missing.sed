# expect: port ahb_irq has no Signal
/"ahb_irq" Out;/d
s/ + "ahb_irq"//
s/"_po"=\\r54/"_po"=\\r53/g
